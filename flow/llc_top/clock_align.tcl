# Clock alignment on the routed top

# The tree stage balances the clock groups with placement parasitics, and the routed wires
# move them apart again. First the top's own groups: on top-p12, read with sign-off's
# parasitics at SS, the ungated registers below clkbuf_2_0_0 and clkbuf_2_3_0 came out at a
# mean of 973 and 965 ps, against 860 and 892 ps for the other two branches and 845 to 917 ps
# for the gated groups. Their nets from the second tree level run through the channel mouth
# between the second and third sub-banks and read about 100 ps of wire (slew near 300 ps at
# the balance buffers' inputs), and the response merge's output registers (mrsp_flit) among
# them then missed setup by 33.4 ps and their inputs from the gated queues missed hold by up
# to 83 ps before hold repair. A top group later than the median of the top's registers loses
# the balance buffers ahead of it, one at a time from its clock input, while the delay taken
# out stays within its lateness.
# Then the partitions: bring each partition's registers to a set lead on the top's own
# registers. On the routed top of sign-top-5a the data path's registers came out about 110 ps
# after the top's at SS (the tree stage had them 4 ps apart). Its inputs from top ports, whose
# nets the top leaves alone, then missed hold by 85.4 ps at FF, while its outputs to top ports
# had 155 ps of hold slack. A partition that is late loses balance buffers in the same way; an
# early one gets more.
# The tree stage's balance script defines its procedures ahead of the line that starts the
# balance; only that part is read here.
set handle [open $::env(LEVEL_DIR)/clock_balance.tcl]
set text [read $handle]
close $handle
set cut [string first "\nset balance_partitions " $text]
if { $cut < 0 } {
  utl::error FLW 974 "Clock alignment: clock_balance.tcl has no line that sets balance_partitions."
}
eval [string range $text 0 $cut]
set balance_partitions {tag_subbank data_path}
set balance_tolerance 8.0
set balance_cell $::env(CLOCK_BALANCE_CELL)

set leads $::env(PARTITION_CLOCK_LEAD)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups [balance_groups $balance_partitions]

# Take the balance buffers out ahead of a group's clock input, one at a time from the input,
# while the delay taken out stays within the group's lateness and half the tolerance.
# Returns the count of buffers and the delay taken out.
proc align_take_out { iterm late tolerance } {
  set block [ord::get_db_block]
  set taken 0.0
  set pin $iterm
  set names {}
  while { 1 } {
    set driver [[$pin getNet] getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set buffer [$driver getInst]
    if { ![string match clock_balance_* [$buffer getName]] || [llength [[$driver getNet] getITerms]] != 2 } {
      break
    }
    set input [$buffer findITerm A]
    set stage [expr {[get_property [balance_sta_pin $pin] arrival_max_rise] \
      - [get_property [balance_sta_pin $input] arrival_max_rise]}]
    if { $taken + $stage > $late + $tolerance / 2.0 } {
      break
    }
    set taken [expr {$taken + $stage}]
    lappend names [$buffer getName]
    set pin $input
  }
  foreach name $names {
    # Name the one buffer: remove_buffers with no name strips every buffer
    if { [$block findInst $name] == "NULL" } {
      utl::error FLW 977 "Clock alignment: buffer $name is not found."
    }
    remove_buffers $name
  }
  if { [llength $names] > 0 } {
    # The net that now reaches the clock input keeps a wire that misses the new driver:
    # unroute it, and have the router take it up once it follows the changes
    set net [$iterm getNet]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend ::eco_extra_nets [$net getName]
    lappend ::eco_touch_iterms $iterm
  }
  return [list [llength $names] $taken]
}

# The top's own groups: the median register's arrival is the target
set top_groups {}
dict for {key group} $groups {
  lassign $group iterm mean members sink
  if { ![[[$iterm getInst] getMaster] isBlock] } {
    lappend top_groups [list $key $mean $members]
  }
}
if { [llength $top_groups] == 0 } {
  utl::error FLW 975 "Clock alignment: no top registers found."
}
set total 0
foreach entry $top_groups {
  incr total [lindex $entry 2]
}
set seen 0
foreach entry [lsort -real -index 1 $top_groups] {
  incr seen [lindex $entry 2]
  if { 2 * $seen >= $total } {
    set top_median [lindex $entry 1]
    break
  }
}
set top_removed 0
set top_late 0
set sum 0.0
set count 0
foreach entry $top_groups {
  lassign $entry key mean members
  set iterm [lindex [dict get $groups $key] 0]
  set late [expr {$mean - $top_median}]
  if { $late > $balance_tolerance } {
    lassign [align_take_out $iterm $late $balance_tolerance] taken_count taken
    incr top_removed $taken_count
    incr top_late
    utl::info FLW 990 [format "Clock alignment: group %s (%d registers) at %.1f ps, %.1f ps after the median; %d balance buffers (%.1f ps) taken out." \
      $key $members $mean $late $taken_count $taken]
    set mean [expr {$mean - $taken}]
  }
  set sum [expr {$sum + $mean * $members}]
  incr count $members
}
utl::info FLW 992 [format "Clock alignment: top registers' median %.1f ps over %d registers; %d late groups lost %d balance buffers." \
  $top_median $total $top_late $top_removed]

# The partitions aim at the top registers' mean once the late groups have lost their delay
set top_mean [expr {$sum / $count}]
utl::info FLW 976 [format "Clock alignment: top registers' mean %.1f ps over %d registers." $top_mean $count]

set removed 0
set added 0
dict for {key group} $groups {
  lassign $group iterm centre members sink
  set inst [$iterm getInst]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { ![dict exists $leads $master] } {
    utl::error FLW 973 "Clock alignment: PARTITION_CLOCK_LEAD gives no lead for $master."
  }
  set target [expr {$top_mean - [dict get $leads $master]}]
  set late [expr {$centre - $target}]
  if { $late > $balance_tolerance } {
    lassign [align_take_out $iterm $late $balance_tolerance] taken_count taken
    incr removed $taken_count
    utl::info FLW 978 [format "Clock alignment: %s at %.1f ps, %.1f ps after its target %.1f ps, %.1f ps of balance buffers taken out." \
      [$inst getName] $centre $late $target $taken]
  } elseif { $late < -$balance_tolerance } {
    set shift 0.0
    set start [get_property $sink arrival_max_rise]
    for { set stage 0 } { $stage < 12 && $late + $shift < -$balance_tolerance } { incr stage } {
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $balance_cell -load_pins [list [balance_sta_pin $iterm]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name partition_clock_${added}_ -net_name partition_clock_net_${added}_
      incr added
      # The new buffer sits on the pin, so its nets have next to no wire
      set shift [expr {[get_property $sink arrival_max_rise] - $start}]
    }
    utl::info FLW 979 [format "Clock alignment: %s at %.1f ps, %.1f ps before its target %.1f ps, %.1f ps added." \
      [$inst getName] $centre [expr {-$late}] $target $shift]
  } else {
    utl::info FLW 979 [format "Clock alignment: %s at %.1f ps, within %.1f ps of its target %.1f ps." \
      [$inst getName] $centre $balance_tolerance $target]
  }
}
utl::info FLW 980 "Clock alignment: $removed balance buffers removed, $added added."
