# Outside delays at the partition ports

set budget_clock core_clk
set budget_period [get_property [get_clocks $budget_clock] period]
set budget_file $output/partition_budgets.txt

# Clock uncertainty of the constraints, in ps
# The flat required times at an output already hold it, and the partition's own SDC applies
# it again, so an output budget leaves it out.
set setup_uncertainty 30.0
set hold_uncertainty 8.0

# Mean core_clk arrival over each placement's registers
# Take each register midway between its early and late arrival and leave the SRAM clock pins out, as at_mean_arrival does in the partition's own session.
set placement_mean {}
set placement_registers {}
foreach {instance module} $partitions {
  set sum 0.0
  set count 0
  foreach sink [dict get $arrivals $instance] {
    lassign $sink name early late macro
    if {$macro} continue
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} { cannot_run "no register of $instance is clocked by $budget_clock" }
  dict set placement_mean $instance [expr {$sum / $count}]
  dict set placement_registers $instance $count
}

# Keep the port groups that carry a core_clk budget
# The lookup groups name the request and response ports again and differ only in the paths they keep, and the ring group runs on ring_clk.
proc budget_groups {groups} {
  set kept {}
  foreach {label template} $groups {
    if {$label eq "ring" || [string match "lookup *" $label]} continue
    set globs {}
    foreach {option value} $template {
      foreach glob $value { lappend globs [regsub {^[^/]+/} $glob {}] }
    }
    lappend kept $label $globs
  }
  return $kept
}
set budget_groups [dict create tag_subbank [budget_groups $subbank_groups] data_path [budget_groups $data_path_groups]]

# Find the leaf pins inside a placement on a port's net: an input's loads, an output's driver
proc inside_leaves {port instance} {
  set net [$port net]
  if {$net eq "NULL"} { cannot_run "[get_full_name $port] has no net" }
  set input [expr {[get_property $port direction] eq "input"}]
  set leaves {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf] || ![string match "$instance/*" [get_full_name $pin]]} continue
    if {$input ? [$pin is_load] : [$pin is_driver]} { lappend leaves $pin }
  }
  $pins finish
  return $leaves
}

# Find the latest and earliest core_clk arrival at a leaf pin, in ps
proc arrivals_at {pin} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {max min} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^] } $tag -> clock]} {
          $paths finish
          cannot_run "unknown path tag at [get_full_name $pin]: $tag"
        }
        if {$clock ne $::budget_clock} {
          $paths finish
          cannot_run "[get_full_name $pin] has arrivals launched by $clock, not only $::budget_clock"
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        if {![dict exists $times $side] || ($side eq "max" ? $arrival > [dict get $times $side] : $arrival < [dict get $times $side])} {
          dict set times $side $arrival
        }
      }
      $paths finish
    }
  }
  return $times
}

# Find the pins where a driver's fanout ends: register and SRAM inputs, ports and pins that drive nothing further
proc fanout_ends {leaf} {
  set queue [list $leaf]
  set seen [dict create [get_full_name $leaf] 1]
  set ends {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set pin [lindex $queue $index]
    set onward 0
    set edges [[lindex [$pin vertices] end] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {wire combinational}} continue
      incr onward
      set next [$edge to_pin]
      set name [get_full_name $next]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      lappend queue $next
    }
    $edges finish
    if {!$onward} { lappend ends [get_full_name $pin] }
  }
  return $ends
}

# Split drivers into batches whose fanout endpoints do not meet
# One search can then time a whole batch, because each endpoint lists the worst path of a single driver.
proc disjoint_batches {leaves} {
  set batches {}
  set reached {}
  foreach leaf $leaves {
    set ends [fanout_ends $leaf]
    set index 0
    foreach taken $reached {
      set free 1
      foreach end $ends {
        if {[dict exists $taken $end]} {
          set free 0
          break
        }
      }
      if {$free} break
      incr index
    }
    if {$index == [llength $reached]} {
      lappend reached {}
      lappend batches {}
    }
    set taken [lindex $reached $index]
    foreach end $ends { dict set taken $end 1 }
    lset reached $index $taken
    lset batches $index [concat [lindex $batches $index] [list $leaf]]
  }
  return $batches
}

# Find the binding setup (max) and hold (min) required times at a group's output drivers, in ps
# Take them from the checked paths through each driver, as the arrival at the driver plus the setup slack or minus the hold slack. A pin's own required time is no use here: the timer seeds it from the early clock arrival at the capturing register for hold too, and without the pessimism removal.
proc required_at {leaves} {
  set found {}
  foreach batch [disjoint_batches $leaves] {
    set wanted {}
    foreach leaf $batch { dict set wanted [get_full_name $leaf] 1 }
    foreach through {-rise_through -fall_through} {
      foreach side {max min} {
        set ends [find_timing_paths $through $batch -to [get_clocks $::budget_clock] -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
        foreach end $ends {
          set start_clock [get_property $end startpoint_clock]
          if {$start_clock eq "" || [get_full_name $start_clock] ne $::budget_clock} {
            cannot_run "the path through a driver of [get_full_name [lindex $batch 0]]'s group to [get_full_name [$end pin]] is not launched by $::budget_clock"
          }
          set slack [sta::time_sta_ui [$end slack]]
          foreach point [get_property $end points] {
            set name [get_full_name [get_property $point pin]]
            if {![dict exists $wanted $name]} continue
            set required [expr {$side eq "max" ? [get_property $point arrival] + $slack : [get_property $point arrival] - $slack}]
            if {![dict exists $found $name $side] || ($side eq "max" ? $required < [dict get $found $name $side] : $required > [dict get $found $name $side])} {
              dict set found $name $side $required
            }
          }
        }
      }
    }
  }
  return $found
}

# Keep the larger or smaller of a group's figures with the port that set it
proc keep_extreme {name direction side value port} {
  upvar 1 $name found
  if {[dict exists $found $direction $side]} {
    set kept [lindex [dict get $found $direction $side] 0]
    if {$side eq "max" ? $value <= $kept : $value >= $kept} return
  }
  dict set found $direction $side [list $value $port]
}

# Measure every group of every placement
set rows {}
set constants {}
foreach {instance module} $partitions {
  set mean [dict get $placement_mean $instance]
  puts "flat_timing: port budgets of $instance"
  foreach {label globs} [dict get $budget_groups $module] {
    set found {}
    set counts {input 0 output 0}
    set drivers {}
    set constant {}
    set unread {}
    foreach port [get_pins [lmap glob $globs { string cat $instance/ $glob }]] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      if {$direction ni {input output}} { cannot_run "$name is a $direction port" }
      set leaves [inside_leaves $port $instance]
      if {[llength $leaves] == 0} { cannot_run "$name has no leaf [expr {$direction eq "input" ? "load" : "driver"}] inside $instance" }
      # Read an input at its first load, where the partition's own wire begins, and an output at its driver
      set leaf [lindex $leaves 0]
      # Record a tied output as a constant, since it has no path to time
      if {$direction eq "output" && [sta::pin_sim_logic_value $leaf] in {0 1}} {
        lappend constant [regsub {^[^/]+/} $name {}]
        continue
      }
      dict incr counts $direction
      if {$direction eq "output"} {
        dict set drivers [get_full_name $leaf] [list $leaf $name]
        continue
      }
      set times [arrivals_at $leaf]
      if {![dict exists $times max] || ![dict exists $times min]} {
        lappend unread "[get_full_name $leaf] (for $name, no $budget_clock arrival)"
        continue
      }
      keep_extreme found input max [expr {[dict get $times max] - $mean}] $name
      keep_extreme found input min [expr {[dict get $times min] - $mean}] $name
    }
    if {[dict size $drivers]} {
      set leaves [lmap {leaf entry} $drivers { lindex $entry 0 }]
      set required [required_at $leaves]
      dict for {leaf entry} $drivers {
        set name [lindex $entry 1]
        if {![dict exists $required $leaf max] || ![dict exists $required $leaf min]} {
          lappend unread "$leaf (for $name, no checked setup or hold path to $budget_clock)"
          continue
        }
        keep_extreme found output max [expr {$budget_period + $mean - [dict get $required $leaf max] - $setup_uncertainty}] $name
        keep_extreme found output min [expr {$mean - [dict get $required $leaf min] + $hold_uncertainty}] $name
      }
    }
    if {[llength $unread]} { cannot_run "cannot read [llength $unread] pins of the $label ports of $instance: [join [lrange $unread 0 4] {, }]" }
    foreach direction {input output} {
      if {[dict get $counts $direction] == 0} continue
      lappend rows [format {budget %s "%s" %s pins %d max %.3f %s min %.3f %s} $instance $label $direction \
        [dict get $counts $direction] {*}[dict get $found $direction max] {*}[dict get $found $direction min]]
    }
    if {[llength $constant]} { lappend constants [format {constant %s "%s" %s} $instance $label [join [lsort -dictionary $constant]]] }
  }
}

# Write the figures for the budget generator
set channel [open $budget_file.partial w]
puts $channel "# Outside delays at the partition ports, $corner corner, ps against each placement's mean $budget_clock arrival at its registers"
puts $channel "# input: max = latest arrival - mean, min = earliest arrival - mean; output: max = period + mean - setup required, min = mean - hold required"
puts $channel [format "corner %s" $corner]
puts $channel [format "period %.3f" $budget_period]
foreach {instance module} $partitions {
  puts $channel [format "placement %s %s mean %.3f registers %d" $instance $module [dict get $placement_mean $instance] [dict get $placement_registers $instance]]
}
foreach {instance module} {u_subbank0 tag_subbank u_data_path data_path} {
  puts $channel "ports $module [join [lsort -dictionary [lmap pin [get_pins $instance/*] { regsub {^[^/]+/} [get_full_name $pin] {} }]]]"
  foreach {label globs} [dict get $budget_groups $module] { puts $channel [format {group %s "%s" %s} $module $label [join $globs]] }
}
foreach row [concat $rows $constants] { puts $channel $row }
puts $channel "end [llength $rows] budgets"
close $channel
file rename -force $budget_file.partial $budget_file
note "port budgets: [llength $rows] outside delays of port groups of the five placements, against their mean $budget_clock arrival, in partition_budgets.txt"
