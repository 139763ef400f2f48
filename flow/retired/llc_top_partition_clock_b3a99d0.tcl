# Retired: the partitions' clock alignment of the top's ECO in top-p12, as it ran at commit b3a99d0.
# Not part of the build or CI. flow/llc_top/clock_align.tcl replaced it at a712fa4.

# Partition clock alignment on the routed top

# Bring each partition's registers to a set lead on the top's own registers, with the routed
# wires. The tree stage balances them with placement parasitics, and on the routed top of
# sign-top-5a the data path's registers came out about 110 ps after the top's at SS (the tree
# stage had them 4 ps apart). Its inputs from top ports, whose nets the top leaves alone,
# then missed hold by 85.4 ps at FF, while its outputs to top ports had 155 ps of hold slack.
# A partition that is late loses the balance buffers next to its clock pin, one at a time
# from the pin, while the delay taken out stays within its lateness; an early one gets more.
# The tree stage's balance script defines its procedures ahead of the line that starts the
# balance; only that part is read here.
set handle [open $::env(LEVEL_DIR)/clock_balance.tcl]
set text [read $handle]
close $handle
set cut [string first "\nset balance_partitions " $text]
if { $cut < 0 } {
  utl::error FLW 974 "Partition clocks: clock_balance.tcl has no line that sets balance_partitions."
}
eval [string range $text 0 $cut]
set balance_partitions {tag_subbank data_path}
set balance_tolerance 8.0
set balance_cell $::env(CLOCK_BALANCE_CELL)

set leads $::env(PARTITION_CLOCK_LEAD)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups [balance_groups $balance_partitions]

# The top's registers' mean arrival, from every group that is not a partition
set sum 0.0
set count 0
dict for {key group} $groups {
  lassign $group iterm mean members sink
  if { [[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  set sum [expr {$sum + $mean * $members}]
  incr count $members
}
if { $count == 0 } {
  utl::error FLW 975 "Partition clocks: no top registers found."
}
set top_mean [expr {$sum / $count}]
utl::info FLW 976 [format "Partition clocks: top registers' mean %.1f ps over %d registers." $top_mean $count]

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
    utl::error FLW 973 "Partition clocks: PARTITION_CLOCK_LEAD gives no lead for $master."
  }
  set target [expr {$top_mean - [dict get $leads $master]}]
  set late [expr {$centre - $target}]
  if { $late > $balance_tolerance } {
    # Walk back from the pin along the balance buffers that drive only the next stage
    set taken 0.0
    set pin $iterm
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
      if { $taken + $stage > $late + $balance_tolerance / 2.0 } {
        break
      }
      set taken [expr {$taken + $stage}]
      set name [$buffer getName]
      set pin $input
      # Name the one buffer: remove_buffers with no name strips every buffer
      if { [$block findInst $name] == "NULL" } {
        utl::error FLW 977 "Partition clocks: buffer $name is not found."
      }
      lappend to_remove $name
    }
    if { [info exists to_remove] } {
      foreach name $to_remove {
        remove_buffers $name
        incr removed
      }
      unset to_remove
      # The net that now reaches the pin keeps a wire that misses the new driver: unroute it,
      # and have the router take it up once it follows the changes
      set net [$iterm getNet]
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      lappend ::eco_extra_nets [$net getName]
      lappend ::eco_touch_iterms $iterm
    }
    utl::info FLW 978 [format "Partition clocks: %s at %.1f ps, %.1f ps after its target %.1f ps, %.1f ps of balance buffers taken out." \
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
    utl::info FLW 979 [format "Partition clocks: %s at %.1f ps, %.1f ps before its target %.1f ps, %.1f ps added." \
      [$inst getName] $centre [expr {-$late}] $target $shift]
  } else {
    utl::info FLW 979 [format "Partition clocks: %s at %.1f ps, within %.1f ps of its target %.1f ps." \
      [$inst getName] $centre $balance_tolerance $target]
  }
}
utl::info FLW 980 "Partition clocks: $removed balance buffers removed, $added added."
