# Floorplan and scan checks of a level

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set project_root [file dirname [file dirname $::env(COMMON_DIR)]]
set checks 0
set misses 0

# Report one check and count it when it missed
proc report_check { name problems detail } {
  incr ::checks
  set shown 0
  foreach problem $problems {
    if { [incr shown] > 10 } {
      puts "  ... and [expr {[llength $problems] - 10}] more"
      break
    }
    puts "  $problem"
  }
  if { [llength $problems] > 0 } {
    puts [format "check_floorplan: %-14s FAIL  %s" $name $detail]
    incr ::misses
  } else {
    puts [format "check_floorplan: %-14s pass  %s" $name $detail]
  }
}

# Stop the check when an input cannot be read
proc cannot_run { reason } {
  puts "check_floorplan: cannot run, $reason"
  exit 2
}

# Format a distance in database units as um
proc um { value } {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Stop when the database or a flow setting is missing
if { ![file readable $odb_file] } {
  cannot_run "$odb_file is missing"
}
foreach name {DESIGN_NAME MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if { ![info exists ::env($name)] } {
    cannot_run "the flow's config sets no $name"
  }
}
set design $::env(DESIGN_NAME)
puts "check_floorplan: $design, $odb_file"

if { [catch { read_db $odb_file } message] } {
  cannot_run "$odb_file does not read: $message"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}

# Check a partition's core against its synthesized area
# The flow sizes the core from the cells and macros of the synthesized netlist.
if { [info exists ::env(FLOORPLAN_UTILIZATION)] } {
  set synth_file [file join [file dirname $odb_file] 1_synth.odb]
  if { ![file readable $synth_file] } {
    cannot_run "$synth_file is missing"
  }
  set synth_db [odb::dbDatabase_create]
  if { [catch { odb::read_db $synth_db $synth_file } message] } {
    cannot_run "$synth_file does not read: $message"
  }
  set synth_area 0.0
  foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * $synth_area / $core_area}]
  set target $::env(FLOORPLAN_UTILIZATION)

  # Allow half a point, far more than the rounding of the core to whole sites and rows
  set allowed 0.5
  set problems {}
  if { abs($utilization - $target) > $allowed } {
    lappend problems [format "core %.1f um2 holds %.1f um2 of synthesized cells and macros" $core_area $synth_area]
  }
  report_check "utilization" $problems \
    [format "%.2f%% of the core against FLOORPLAN_UTILIZATION %s%%, %s points allowed" $utilization $target $allowed]
} elseif { [info exists ::env(SOUTH_PIN_LIST)] && [file readable $::env(LEVEL_DIR)/list_outline.tcl] } {
  # Check the top's die against the outline written into the pin list
  source $::env(LEVEL_DIR)/list_outline.tcl
  set outline [read_outline $::env(SOUTH_PIN_LIST)]
  set problems {}
  foreach {key size} [list die_width [$die dx] die_height [$die dy]] {
    if { abs([dict get $outline $key] - double($size) / $dbu) > 0.001 } {
      lappend problems "$key is [um $size] um, the pin list gives [dict get $outline $key] um"
    }
  }
  report_check "outline" $problems \
    "die [um [$die dx]] x [um [$die dy]] um against the outline of [file tail $::env(SOUTH_PIN_LIST)]"
} else {
  cannot_run "the flow's config sets neither FLOORPLAN_UTILIZATION nor a pin list with an outline"
}

# Check the keep-outs
# tapcell cuts the rows around each macro by MACRO_HALO, so no row may reach into that margin.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set problems {}
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set top [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < $right && $left < [$row_box xMax] && [$row_box yMin] < $top && $bottom < [$row_box yMax] } {
      incr intruders
    }
  }
  if { $intruders > 0 } {
    lappend problems "$intruders rows reach within MACRO_HALO of [$macro getName]"
  }
}
report_check "keep-outs" $problems \
  "rows around [llength $macros] macros against MACRO_HALO $::env(MACRO_HALO) um"

# Record every signal port as placed
set placed_pins [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  if { $bpin eq "" || [$bpin getPlacementStatus] eq "NONE" } {
    dict set placed_pins [$bterm getName] {none 0 none}
    continue
  }
  set box [$bpin getBBox]
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  if { [$box yMin] <= [$die yMin] } {
    set place [list bottom [expr {([$box xMin] + [$box xMax]) / 2}] $layer]
  } elseif { [$box yMax] >= [$die yMax] } {
    set place [list top [expr {([$box xMin] + [$box xMax]) / 2}] $layer]
  } elseif { [$box xMin] <= [$die xMin] } {
    set place [list left [expr {([$box yMin] + [$box yMax]) / 2}] $layer]
  } elseif { [$box xMax] >= [$die xMax] } {
    set place [list right [expr {([$box yMin] + [$box yMax]) / 2}] $layer]
  } else {
    set place [list inside 0 $layer]
  }
  dict set placed_pins [$bterm getName] $place
}

# Replace the two pin commands by recorders, so that the pin script itself states every pin's place
set fixed_pins [dict create]
set pin_regions {}
rename place_pin {}
rename set_io_pin_constraint {}

proc place_pin { args } {
  while { [llength $args] > 0 } {
    set args [lassign $args option]
    switch -- $option {
      -pin_name { set args [lassign $args name] }
      -layer { set args [lassign $args layer] }
      -location { set args [lassign $args location] }
      -pin_size { set args [lrange $args 1 end] }
      -force_to_die_boundary {}
      default { error "place_pin $option is not known to check_floorplan" }
    }
  }
  lassign $location x y
  set die $::die
  set x [expr {round($x * $::dbu)}]
  set y [expr {round($y * $::dbu)}]
  if { $y <= [$die yMin] } {
    set place [list bottom $x $layer]
  } elseif { $y >= [$die yMax] } {
    set place [list top $x $layer]
  } elseif { $x <= [$die xMin] } {
    set place [list left $y $layer]
  } elseif { $x >= [$die xMax] } {
    set place [list right $y $layer]
  } else {
    error "place_pin puts $name inside the die"
  }
  dict set ::fixed_pins $name $place
}

proc set_io_pin_constraint { args } {
  while { [llength $args] > 0 } {
    set args [lassign $args option]
    switch -- $option {
      -region { set args [lassign $args region] }
      -pin_names { set args [lassign $args names] }
      default { error "set_io_pin_constraint $option is not known to check_floorplan" }
    }
  }
  if { ![regexp {^(bottom|top|left|right):(\*|([0-9.]+)-([0-9.]+))$} $region -> edge span low high] } {
    error "set_io_pin_constraint region $region is not understood"
  }
  if { $span eq "*" } {
    set low -1e9
    set high 1e9
  }
  lappend ::pin_regions [list $region $edge [expr {$low * $::dbu}] [expr {$high * $::dbu}] $names]
}

# Run the pin script in a scope of its own, so that its variables leave these alone
proc run_pin_script { path } {
  source $path
}
set pin_scripts {}
foreach name {FOOTPRINT_TCL PRE_IO_PLACEMENT_TCL} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    lappend pin_scripts $::env($name)
    if { [catch { run_pin_script $::env($name) } message] } {
      cannot_run "the pin script $::env($name) stopped: $message"
    }
  }
}
if { [llength $pin_scripts] == 0 } {
  cannot_run "the flow's config names no pin script"
}

# Compare every pin with the place or region that the script gives it
# A place is met when the pin's centre is within one database unit of it.
set problems {}
set ruled [dict create]
dict for {name expected} $fixed_pins {
  dict set ruled $name 1
  if { ![dict exists $placed_pins $name] } {
    lappend problems "the script places $name, which the block does not have"
    continue
  }
  lassign $expected edge position layer
  lassign [dict get $placed_pins $name] placed_edge placed_position placed_layer
  if { $placed_edge ne $edge || abs($placed_position - $position) > 1 || $placed_layer ne $layer } {
    lappend problems "$name is on the $placed_edge edge at [um $placed_position] um on $placed_layer,\
      the script puts it on the $edge edge at [um $position] um on $layer"
  }
}
foreach region $pin_regions {
  lassign $region text edge low high names
  foreach name $names {
    dict set ruled $name 1
    if { ![dict exists $placed_pins $name] } {
      lappend problems "the script names $name, which the block does not have"
      continue
    }
    lassign [dict get $placed_pins $name] placed_edge placed_position
    if { $placed_edge ne $edge || $placed_position < $low || $placed_position > $high } {
      lappend problems "$name is on the $placed_edge edge at [um $placed_position] um, outside $text"
    }
  }
}

# Compare the order along each edge that the script places pin by pin
foreach edge {bottom top left right} {
  set expected {}
  dict for {name place} $fixed_pins {
    if { [lindex $place 0] eq $edge } {
      lappend expected [list $name [lindex $place 1]]
    }
  }
  if { [llength $expected] == 0 } {
    continue
  }
  set placed {}
  dict for {name place} $placed_pins {
    if { [lindex $place 0] eq $edge } {
      lappend placed [list $name [lindex $place 1]]
    }
  }
  set expected_order [lmap pin [lsort -integer -index 1 $expected] { lindex $pin 0 }]
  set placed_order [lmap pin [lsort -integer -index 1 $placed] { lindex $pin 0 }]
  if { $expected_order ne $placed_order } {
    for {set index 0} {[lindex $expected_order $index] eq [lindex $placed_order $index]} {incr index} {}
    lappend problems "the $edge edge holds [llength $placed_order] pins, the script [llength $expected_order];\
      pin $index is [lindex $placed_order $index], the script has [lindex $expected_order $index]"
  }
}

# Check that the script gives every signal port a place or region
dict for {name place} $placed_pins {
  if { ![dict exists $ruled $name] } {
    lappend problems "$name ([lindex $place 0] edge) has no place or region in the pin script"
  }
}
report_check "pin sides" $problems "[dict size $placed_pins] ports against\
  [dict size $fixed_pins] places and [llength $pin_regions] regions of [join [lmap path $pin_scripts { file tail $path }] {, }]"

# Return the side of a macro that its signal pins face, from their centroid
proc pin_side { macro } {
  set box [$macro getBBox]
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set pin_box [$iterm getBBox]
    set x_sum [expr {$x_sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  set x [expr {($x_sum / $count - ([$box xMin] + [$box xMax]) / 2.0) / [$box getDX]}]
  set y [expr {($y_sum / $count - ([$box yMin] + [$box yMax]) / 2.0) / [$box getDY]}]
  if { abs($x) >= abs($y) } {
    return [expr {$x < 0 ? "west" : "east"}]
  }
  return [expr {$y < 0 ? "south" : "north"}]
}

# Check the macro orientation
# A hardened partition at the top is placed R0 with its port edge south. Inside a partition,
# macros of one master in one row form facing pairs from west to east: the west one
# mirrored (MY) with its pins east, the east one R0 with its pins west.
set problems {}
set rows [dict create]
set partitions 0
foreach macro $macros {
  set master [[$macro getMaster] getName]
  if { [file exists [file join $project_root flow $master config.mk]] } {
    incr partitions
    if { [$macro getOrient] ne "R0" || [pin_side $macro] ne "south" } {
      lappend problems "[$macro getName] is [$macro getOrient] with its pins [pin_side $macro]"
    }
    continue
  }
  dict lappend rows "$master [[$macro getBBox] yMin]" [list $macro [[$macro getBBox] xMin]]
}
dict for {row members} $rows {
  set members [lmap member [lsort -integer -index 1 $members] { lindex $member 0 }]
  if { [llength $members] % 2 != 0 } {
    lappend problems "row [lindex $row 0] at y [um [lindex $row 1]] um has [llength $members] macros, not pairs"
    continue
  }
  foreach {west east} $members {
    if { [$west getOrient] ne "MY" || [pin_side $west] ne "east" } {
      lappend problems "[$west getName], west of its pair, is [$west getOrient] with its pins [pin_side $west]"
    }
    if { [$east getOrient] ne "R0" || [pin_side $east] ne "west" } {
      lappend problems "[$east getName], east of its pair, is [$east getOrient] with its pins [pin_side $east]"
    }
  }
}
set detail {}
if { $partitions > 0 } {
  lappend detail "$partitions partitions R0 facing south"
}
if { [dict size $rows] > 0 } {
  set count [dict size $rows]
  lappend detail "[expr {[llength $macros] - $partitions}] macros in facing pairs on $count row[expr {$count == 1 ? "" : "s"}]"
}
report_check "orientation" $problems [join $detail ", "]

# Check the rows beside the macros
# Rows under MIN_ROW_LENGTH get no taps, so the row between a macro's keep-out and the
# west or east core edge, or the next macro, is either closed or at least that long.
if { [info exists ::env(MIN_ROW_LENGTH)] } {
  set min_row [expr {round($::env(MIN_ROW_LENGTH) * $dbu)}]
  set problems {}
  foreach macro $macros {
    set box [$macro getBBox]
    set west_gap [expr {[$box xMin] - [$core xMin]}]
    set west_halos 1
    set east_gap [expr {[$core xMax] - [$box xMax]}]
    set east_halos 1
    foreach other $macros {
      set other_box [$other getBBox]
      if { $other eq $macro || [$other_box yMin] >= [$box yMax] + $halo || [$box yMin] >= [$other_box yMax] + $halo } {
        continue
      }
      if { [$other_box xMax] <= [$box xMin] && [$box xMin] - [$other_box xMax] < $west_gap } {
        set west_gap [expr {[$box xMin] - [$other_box xMax]}]
        set west_halos 2
      }
      if { [$other_box xMin] >= [$box xMax] && [$other_box xMin] - [$box xMax] < $east_gap } {
        set east_gap [expr {[$other_box xMin] - [$box xMax]}]
        set east_halos 2
      }
    }
    foreach {side gap halos} [list west $west_gap $west_halos east $east_gap $east_halos] {
      if { $gap > 0 && $gap - $halos * $halo < $min_row } {
        lappend problems "[$macro getName] leaves [um $gap] um on its $side side, rows of [um [expr {$gap - $halos * $halo}]] um"
      }
    }
  }
  report_check "macro edges" $problems \
    "west and east gaps of [llength $macros] macros against MIN_ROW_LENGTH $::env(MIN_ROW_LENGTH) um"
} else {
  puts [format "check_floorplan: %-14s n/a   %s" "macro edges" "the flow's config for $design sets no MIN_ROW_LENGTH"]
}

# Tell flops by their masters' names
set scan_pattern {^SDF}
set plain_pattern {^(DFF|ASYNC_DFF|DHL|DLL)}

# Return the flops that reach a pin through at most depth cells
proc fanin_flops { iterm depth } {
  set flops {}
  set frontier [list $iterm]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    # A buffer or a hold buffer counts as no cell: the ECO's hold buffers between a
    # synchronizer's stages left the data path's second stage four cells from its first
    while { [llength $frontier] > 0 } {
      set sink [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      set net [$sink getNet]
      if { $net eq "NULL" } {
        continue
      }
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if { [regexp "$::scan_pattern|$::plain_pattern" [$master getName]] } {
          lappend flops $inst
        } elseif { [$master getType] ne "BLOCK" } {
          set buffer [regexp {^(BUF|HB)} [$master getName]]
          foreach input [$inst getITerms] {
            if { [$input isInputSignal] } {
              if { $buffer } {
                lappend frontier $input
              } else {
                lappend next $input
              }
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $flops]
}

# Return the clock port that drives a flop, through buffers, inverters and clock gates
proc clock_root { flop } {
  set iterm [$flop findITerm CLK]
  for {set step 0} {$step < 64 && $iterm ne "NULL"} {incr step} {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] } {
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if { $next eq "NULL" } {
          set next [$inst findITerm A]
        }
      }
    }
    set iterm $next
  }
  return ""
}

# Check the chains
# Every flop is a scan flop but the two stages of a synchronizer. They are found by structure:
# a plain first stage that has an asynchronous reset (reset synchronizer) or takes data from
# another clock (crossing) within three cells, driving a plain second stage on the same clock.
set scan_count 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp $scan_pattern $master_name] } {
    incr scan_count
  } elseif { [regexp $plain_pattern $master_name] } {
    lappend plain_flops $inst
  }
}
set synchronized [dict create]
set kinds [dict create reset 0 crossing 0]
foreach second $plain_flops {
  foreach first [fanin_flops [$second findITerm D] 3] {
    if { $first ni $plain_flops || $first eq $second || [clock_root $first] ne [clock_root $second] } {
      continue
    }
    set kind ""
    foreach pin {RESETN RESET} {
      set reset [$first findITerm $pin]
      if { $reset ne "NULL" && [$reset getNet] ne "NULL" } {
        set kind reset
      }
    }
    if { $kind eq "" } {
      foreach source [fanin_flops [$first findITerm D] 3] {
        if { [clock_root $source] ne [clock_root $first] } {
          set kind crossing
        }
      }
    }
    if { $kind ne "" } {
      dict set synchronized [$first getName] $kind
      dict set synchronized [$second getName] $kind
      dict incr kinds $kind
    }
  }
}
set problems {}
foreach inst $plain_flops {
  if { ![dict exists $synchronized [$inst getName]] } {
    lappend problems "[$inst getName] ([[$inst getMaster] getName]) is neither a scan flop nor a synchronizer stage"
  }
}
report_check "chains" $problems "$scan_count scan flops, [llength $plain_flops] plain flops in\
  [dict get $kinds reset] reset and [dict get $kinds crossing] crossing synchronizers"
dict for {name kind} $synchronized {
  puts "  $kind synchronizer stage $name"
}

# Find the top layer in the level's sign-off configuration and the files that it includes
# The flow's MAX_ROUTING_LAYER must be the top layer that the sign-off configuration
# gives the level, and every signal port must lie within the flow's routing layers.
set configs [list [file join $project_root signoff $design.toml]]
set top_layer ""
for {set index 0} {$index < [llength $configs]} {incr index} {
  set path [lindex $configs $index]
  if { [catch { open $path } handle] } {
    cannot_run "$path is missing"
  }
  set section ""
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*include\s*=\s*"([^"]+)"} $line -> included] } {
      lappend configs [file join $project_root $included]
    } elseif { [regexp {^\s*\[+([^\]]+)\]+\s*$} $line -> section] } {
      continue
    } elseif { $section eq "routing" && [regexp {^\s*top_layer\s*=\s*"([^"]+)"} $line -> top_layer] } {
      continue
    }
  }
  close $handle
}
if { $top_layer eq "" } {
  cannot_run "no \[routing\] top_layer in [join $configs {, }]"
}
# Check the flow's routing layers against it and every signal port against the flow's layers
set problems {}
if { $::env(MAX_ROUTING_LAYER) ne $top_layer } {
  lappend problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the sign-off configuration gives $top_layer"
}
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
dict for {name place} $placed_pins {
  set layer [$tech findLayer [lindex $place 2]]
  if { $layer eq "NULL" || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest } {
    lappend problems "$name is on [lindex $place 2], outside $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
  }
}
report_check "routing layers" $problems \
  "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) against $top_layer, [dict size $placed_pins] signal ports"

# Give the verdict
if { $misses > 0 } {
  puts "check_floorplan: FAIL, $misses of $checks checks missed"
  exit 1
}
puts "check_floorplan: PASS, $checks checks"
