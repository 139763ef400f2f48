# Partition clock balance

# Read a partition's internal core-clock insertion delay from its slow timing view
# write_timing_model gives the clock pin a min and a max clock tree path arc. The centre of
# the two, at the slew that reaches the pin, stands for the partition's registers.
proc balance_view_table { text arc } {
  set start [string first "timing_type : $arc" $text]
  if { $start < 0 } {
    return {}
  }
  set rest [string range $text $start end]
  if { ![regexp {cell_rise\s*\([^)]*\)\s*\{([^\}]*)\}} $rest -> body] } {
    return {}
  }
  if { ![regexp {values\s*\(\s*"([^"]*)"} $body -> values] } {
    return {}
  }
  set index 0
  regexp {index_1\s*\(\s*"([^"]*)"} $body -> index
  return [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
}

proc balance_lookup { table slew } {
  lassign $table index values
  if { [llength $index] == 1 } {
    return [lindex $values 0]
  }
  for { set i 1 } { $i < [llength $index] - 1 && $slew > [lindex $index $i] } { incr i } { }
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc balance_internal_delay { master pin_name slew } {
  global balance_view_text
  if { ![info exists balance_view_text($master)] } {
    set path $::env(ABSTRACT_ROOT)/$master/${master}_slow.lib
    set handle [open $path]
    set balance_view_text($master) [read $handle]
    close $handle
  }
  set text $balance_view_text($master)
  set start [regexp -indices -inline "pin\\s*\\(\\s*\"?$pin_name\"?\\s*\\)" $text]
  if { $start eq "" } {
    utl::error FLW 985 "The slow view of $master has no pin $pin_name."
  }
  set text [string range $text [lindex $start 0 1] end]
  set early [balance_view_table $text min_clock_tree_path]
  set late [balance_view_table $text max_clock_tree_path]
  if { $early eq {} || $late eq {} } {
    utl::error FLW 986 "The slow view of $master gives $pin_name no clock tree path arcs."
  }
  return [expr {([balance_lookup $early $slew] + [balance_lookup $late $slew]) / 2.0}]
}

# Whether a cell's output drives any pin
proc balance_drives_loads { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isInputSignal] } {
        return 1
      }
    }
    if { [llength [[$iterm getNet] getBTerms]] > 0 } {
      return 1
    }
  }
  return 0
}

# Whether a clock net feeds a buffer, a clock gate or a partition besides registers
proc balance_shared_net { net } {
  global balance_shared
  set name [$net getName]
  if { [info exists balance_shared($name)] } {
    return $balance_shared($name)
  }
  set shared 0
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set master [[$load getInst] getMaster]
    if { [$master isBlock] || [string match ICG* [$master getName]] } {
      set shared 1
      break
    }
    # The tree builder's dummy loads (clkload*) drive nothing
    if { ![$load isClocked] && [balance_drives_loads [$load getInst]] } {
      set shared 1
      break
    }
  }
  set balance_shared($name) $shared
  return $shared
}

# Group the core-clock sinks by the cell that drives them
# Each group's delay is set at its driver's clock input: a leaf buffer's A, a clock gate's
# CLK, or a partition's own clock pin. A group's arrival is its registers' mean, and for a
# partition the centre of its view's clock tree paths.
proc balance_groups { partitions } {
  global balance_shared
  array unset balance_shared
  set groups {}
  foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
    set inst [$pin instance]
    set master [get_name [$inst liberty_cell]]
    if { [string match ICG* $master] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $master in $partitions } {
      if { [get_name [$pin port]] ne "core_clk" } {
        continue
      }
      set slew [get_property $pin slew_max_rise]
      set centre [expr {[get_property $pin arrival_max_rise] + [balance_internal_delay $master core_clk $slew]}]
      dict set groups [[$iterm getInst] getName] [list $iterm $centre 1 $pin]
      continue
    }
    # A register on a net that also feeds other clock cells is a group of its own, delayed at
    # its own pin: delaying the net's driver would move every branch below it. On top-x6 such
    # a group put five buffers ahead of a wire buffer that fed twelve leaves, and the latest
    # group went from 880.9 to 1,010.8 ps.
    if { [balance_shared_net [$iterm getNet]] } {
      dict set groups [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
        [list $iterm [get_property $pin arrival_max_rise] 1 $pin]
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set driver_inst [$driver getInst]
    set input "NULL"
    foreach candidate [$driver_inst getITerms] {
      if { [$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK} } {
        set input $candidate
      }
    }
    if { $input == "NULL" } {
      continue
    }
    set key [[$input getInst] getName]/[[$input getMTerm] getName]
    set arrival [get_property $pin arrival_max_rise]
    if { [dict exists $groups $key] } {
      lassign [dict get $groups $key] input sum count sink
      dict set groups $key [list $input [expr {$sum + $arrival}] [expr {$count + 1}] $sink]
    } else {
      dict set groups $key [list $input $arrival 1 $pin]
    }
  }
  set means {}
  dict for {key group} $groups {
    lassign $group input sum count sink
    dict set means $key [list $input [expr {$sum / $count}] $count $sink]
  }
  return $means
}

proc balance_sta_pin { iterm } {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [sta::find_pin $name]
  if { $pin == "NULL" } {
    utl::error FLW 984 "Clock balance: no timing pin $name."
  }
  return $pin
}

proc balance_pin_arrival { iterm } {
  return [get_property [balance_sta_pin $iterm] arrival_max_rise]
}

proc balance_report { label groups } {
  set values [lsort -real [lmap {key group} $groups { lindex $group 1 }]]
  utl::info FLW 987 [format "%s: %d clock groups from %.1f to %.1f ps" $label [dict size $groups] \
    [lindex $values 0] [lindex $values end]]
  dict for {key group} $groups {
    if { [[[[lindex $group 0] getInst] getMaster] isBlock] } {
      utl::info FLW 988 [format "%s: %s registers at %.1f ps" $label [[[lindex $group 0] getInst] getName] [lindex $group 1]]
    }
  }
}

# Delay each early group of the core clock to the latest group
# The tree builder balanced the partitions on a macro tree of their own, and its gated
# branches apart from the ungated ones: after the tree the top's registers spread over
# 98 ps and the partitions sat 55 to 97 ps early (llc_top_e, placement parasitics).
set balance_partitions {tag_subbank data_path}
set balance_tolerance 8.0
set balance_cell $::env(CLOCK_BALANCE_CELL)
estimate_parasitics -placement
set groups [balance_groups $balance_partitions]
balance_report "Before balancing" $groups

# Measure each group's shift at one of its own sinks, since a buffer ahead of a leaf also
# slows the slew into it. A second round takes up what the first moved on shared branches.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added 0
# Each partition's registers aim at its lead on the top's registers (PARTITION_CLOCK_LEAD),
# which the ECO would otherwise take out of the routed tree
proc balance_lead { iterm } {
  set master [[$iterm getInst] getMaster]
  if { ![$master isBlock] || ![info exists ::env(PARTITION_CLOCK_LEAD)] } {
    return 0.0
  }
  set leads $::env(PARTITION_CLOCK_LEAD)
  if { ![dict exists $leads [$master getName]] } {
    return 0.0
  }
  return [dict get $leads [$master getName]]
}
set target [tcl::mathfunc::max {*}[lmap {key group} $groups {
  expr {[lindex $group 1] + [balance_lead [lindex $group 0]]} }]]

# Insert one balance buffer ahead of a clock pin, at the pin
proc balance_insert { iterm cell dbu index } {
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $cell -load_pins [list [balance_sta_pin $iterm]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_balance_${index}_ -net_name clock_balance_net_${index}_
}

# The clock gate above a group, through the tree's buffers and inverters, if there is one
proc balance_gate_of { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 6 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return $inst
    }
    if { ![regexp {^(BUF|INV|HB)} $master] } {
      return ""
    }
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Delay each clock gate's branch once at the gate's clock input, by what its earliest group
# lacks, before the groups below it get delays of their own
# With one chain for each leaf group, the balance put 1,447 buffers on the tree of the top of
# the eleventh pass, and 87 of the 187 cells in one 10 um square beside the response merge's
# clock gates, at the mouth of the channel between the second and third sub-banks; global
# routing overflowed there for 30 iterations. A delay at a gate serves all its leaves.
set gate_groups [dict create]
dict for {key group} $groups {
  set gate [balance_gate_of [lindex $group 0]]
  if { $gate ne "" } {
    dict lappend gate_groups [$gate getName] $key
  }
}
set gate_added 0
set gate_delayed 0
dict for {gate_name keys} $gate_groups {
  set room ""
  foreach key $keys {
    lassign [dict get $groups $key] iterm mean count sink
    set need [expr {$target - [balance_lead $iterm] - $mean}]
    if { $room eq "" || $need < $room } {
      set room $need
      set probe $sink
    }
  }
  # Leave each group's tolerance, and a stage's delay, to the groups' own rounds
  set room [expr {$room - $balance_tolerance}]
  set gate [$block findInst $gate_name]
  set clock_input [$gate findITerm CLK]
  if { $clock_input == "NULL" } {
    continue
  }
  set start [get_property $probe arrival_max_rise]
  set stage_delay 25.0
  for { set stage 0 } { $stage < 12 } { incr stage } {
    set shift [expr {[get_property $probe arrival_max_rise] - $start}]
    if { $stage > 0 } {
      set stage_delay [expr {$shift / $stage}]
    }
    if { $room - $shift < $stage_delay } {
      break
    }
    balance_insert $clock_input $balance_cell $dbu $added
    incr added
    incr gate_added
  }
  if { $stage > 0 } {
    incr gate_delayed
  }
}
utl::info FLW 997 [format "Clock balance: %d buffers ahead of %d of %d clock gates." \
  $gate_added $gate_delayed [dict size $gate_groups]]
estimate_parasitics -placement
set groups [balance_groups $balance_partitions]
balance_report "After the clock gates" $groups

for { set round 1 } { $round <= 2 } { incr round } {
  dict for {key group} $groups {
    lassign $group iterm mean count sink
    set goal [expr {$target - [balance_lead $iterm]}]
    set start [get_property $sink arrival_max_rise]
    for { set stage 0 } { $stage < 12 } { incr stage } {
      set shift [expr {[get_property $sink arrival_max_rise] - $start}]
      if { $goal - $mean - $shift < $balance_tolerance } {
        break
      }
      balance_insert $iterm $balance_cell $dbu $added
      incr added
    }
  }
  estimate_parasitics -placement
  set groups [balance_groups $balance_partitions]
  balance_report "After round $round" $groups
}
utl::info FLW 989 [format "Clock balance buffers added: %d, target %.1f ps." $added $target]
