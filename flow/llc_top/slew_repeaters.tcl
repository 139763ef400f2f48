# Repeaters on long nets that the extraction finds near or over the slew limit

# The repair judges a net's slew by the top's estimate on M4 to M7, and a long net routed on
# lower layers is slower than that: the nets from the data path's read-response pins
# rdrsp_flit[27] and [7] to the response merge's gating cells (182 um, 48 fF) reached 385 ps
# at SS, and two scan_out ports 186 um north of their port buffers 357 and 334 ps, at the
# start of top-p17's third ECO round. Each round's repair counted those nets as repaired and
# changed nothing, and sign-off found the same four pins over the limit (sign-top-13); a
# stronger port buffer alone gives 293 ps at such a port, most of it the wire's own.
# Run against the extracted wires of the round before, a net whose slew at a load is within
# SLEW_REPEAT_MARGIN percent of the limit or over it, and whose farthest load lies more than
# SLEW_REPEAT_DISTANCE from its driver, gets a repeater half way along an L from the driver
# (along x at the driver's height, then along y), outside every partition; the repeater
# drives the loads beyond half the farthest distance. Nets driven from a top port are left to
# the port buffers. The new cells and nets are legalized and routed with the repair's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeat_cell $::env(SLEW_REPEAT_CELL)
set repeat_distance $::env(SLEW_REPEAT_DISTANCE)
# The Liberty's max_transition of 320 ps less a margin of its own: with the repair's 20%
# (256 ps) the first round put 131 repeaters on nets that the repair would have buffered in
# its own way, one of them on the response merge's worst path (61.6 ps after the sub-bank's
# rsp_valid buffer), and the extraction at the start of the third round read -15.2 ps of
# setup against +4.4 ps in top-p17 (eco-p18a). The repair keeps the nets below that.
set repeat_limit [expr {320.0 * (1.0 - $::env(SLEW_REPEAT_MARGIN) / 100.0)}]

proc slew_repeat_point { object } {
  if { [string match *dbBTerm* $object] } {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] found x y
  if { !$found } {
    lassign [[$object getInst] getLocation] x y
  }
  return [list $x $y]
}

# The worst slew at a load, in ps, and the load's timing pin
proc slew_repeat_load { object } {
  if { [string match *dbBTerm* $object] } {
    set pin [get_ports [$object getName]]
  } else {
    set pin [get_pins [[$object getInst] getName]/[[$object getMTerm] getName]]
  }
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if { $slew ne "" && $slew > $worst } {
      set worst $slew
    }
  }
  return [list $pin $worst]
}

# Partition outlines with their halo, in database units
set partitions {}
set halo [$block micronsToDbu 1.0]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend partitions [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set core [$block getCoreArea]

set candidates {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  lassign [slew_repeat_point $driver] dx dy
  set loads {}
  set farthest 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend loads $bterm
    }
  }
  set placed {}
  foreach load $loads {
    lassign [slew_repeat_point $load] lx ly
    set distance [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
    lappend placed [list $load $lx $ly $distance]
    if { $distance > $farthest } {
      set farthest $distance
    }
  }
  if { $farthest <= $repeat_distance } {
    continue
  }
  set worst 0.0
  foreach entry $placed {
    set slew [lindex [slew_repeat_load [lindex $entry 0]] 1]
    if { $slew > $worst } {
      set worst $slew
    }
  }
  if { $worst > $repeat_limit } {
    lappend candidates [list $net $dx $dy $farthest $worst $placed]
  }
}

set master [[ord::get_db] findMaster $repeat_cell]
if { $master == "NULL" } {
  utl::error FLW 972 "Slew repeaters: no cell $repeat_cell."
}
set repeaters 0
set untouchable 0
foreach candidate $candidates {
  lassign $candidate net dx dy farthest worst placed
  set name [$net getName]
  if { [$net isDoNotTouch] } {
    utl::warn FLW 958 [format "Slew repeaters: net %s (%.0f ps over %.0f um) is kept from repair and gets none." \
      $name $worst $farthest]
    incr untouchable
    continue
  }
  # The loads beyond half the farthest distance, and every port, stay on the net; the nearer
  # loads go with the driver to a new net that feeds the repeater
  set near {}
  set sx 0.0
  set sy 0.0
  set far 0
  foreach entry $placed {
    lassign $entry load lx ly distance
    if { $distance > $farthest / 2.0 || [string match *dbBTerm* $load] } {
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
      incr far
    } else {
      lappend near $load
    }
  }
  set cx [expr {$sx / $far}]
  set cy [expr {$sy / $far}]
  # Half way along the L from the driver to the far loads' centre
  set half [expr {(abs($cx - $dx) + abs($cy - $dy)) / 2.0}]
  if { $half <= abs($cx - $dx) } {
    set x [expr {$dx + ($cx >= $dx ? $half : -$half)}]
    set y $dy
  } else {
    set x $cx
    set y [expr {$dy + ($cy >= $dy ? 1 : -1) * ($half - abs($cx - $dx))}]
  }
  # Out of any partition, to its nearest side
  foreach box $partitions {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      set best [lindex [lsort -real -index 0 $moves] 0]
      set x [lindex $best 1]
      set y [lindex $best 2]
    }
  }
  set x [expr {int(min(max($x, [$core xMin]), [$core xMax]))}]
  set y [expr {int(min(max($y, [$core yMin]), [$core yMax]))}]

  # The repeater drives the net under its own name, so its ports and the extracted wire's
  # name stay with the long part; the driver and the near loads move to the new net
  set tag ${::eco_round}_${repeaters}
  set inst [odb::dbInst_create $block $master slew_repeat_${tag}_]
  set feed [odb::dbNet_create $block slew_repeat_net_${tag}_]
  set driver [$net getFirstOutput]
  $driver disconnect
  $driver connect $feed
  foreach load $near {
    $load disconnect
    $load connect $feed
  }
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  utl::info FLW 998 [format "Slew repeater slew_repeat_%s_ on %s (%.0f ps, %.0f um to the farthest load) at %.1f %.1f um." \
    $tag $name $worst $farthest [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr repeaters
}
utl::info FLW 999 [format "Slew repeaters: %d added, %d nets kept from repair left; nets over %.0f ps with a load farther than %s um." \
  $repeaters $untouchable $repeat_limit $repeat_distance]
