# Line-buffer macro placement

source $::env(COMMON_DIR)/macros.tcl
source $::env(COMMON_DIR)/pin_list.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Collect the south-edge positions of each word's data-array pins
set positions [dict create]
foreach row [read_pin_list $::env(SOUTH_PIN_LIST)] {
  lassign $row pin interface x local_x
  if { [regexp {^da_[rw]data\[([0-9]+)\]$} $pin -> bit] } {
    dict lappend positions [expr {$bit / 72}] $local_x
  }
}

# Centre each facing pair over its two words, keeping the gaps to the edges and
# between pairs either closed or wide enough for tapped rows
set macros [macros_of_master fakeregfile_64x64]
lassign [macro_size fakeregfile_64x64] macro_width macro_height
set pair_width [expr {2 * $macro_width + $::env(LINE_CHANNEL)}]
set min_gap [expr {$::env(MIN_ROW_LENGTH) + 2 * $::env(MACRO_HALO)}]
set min_edge [expr {$::env(MIN_ROW_LENGTH) + $::env(MACRO_HALO)}]
set lefts {}
set right $core_left
for {set pair 0} {2 * $pair + 1 < [llength $macros]} {incr pair} {
  set pins [concat [dict get $positions [expr {2 * $pair}]] [dict get $positions [expr {2 * $pair + 1}]]]
  set middle [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
  set left [expr {max($middle - $pair_width / 2.0, $right)}]
  set gap_limit [expr {$pair == 0 ? $min_edge : $min_gap}]
  if { $left - $right < $gap_limit } {
    set left $right
  }
  lappend lefts $left
  set right [expr {$left + $pair_width}]
}

# Close a short gap at the east edge
# Shift the pairs east when the west gap can take the difference. When the first pair is
# flush with the west edge as well, widen each pair's channel by an equal share instead,
# so that no row shorter than MIN_ROW_LENGTH is left at either edge.
set channel $::env(LINE_CHANNEL)
set east_gap [expr {$core_right - $right}]
set west_gap [expr {[lindex $lefts 0] - $core_left}]
if { $east_gap > 1e-6 && $east_gap < $min_edge } {
  if { $west_gap + $east_gap >= $min_edge } {
    set lefts [lmap left $lefts { expr {$left + $east_gap} }]
  } else {
    set share [expr {$east_gap / [llength $lefts]}]
    set channel [expr {$channel + $share}]
    set shifted {}
    for {set pair 0} {$pair < [llength $lefts]} {incr pair} {
      lappend shifted [expr {[lindex $lefts $pair] + $pair * $share}]
    }
    set lefts $shifted
  }
}
if { [lindex $lefts 0] < $core_left - 1e-6 } {
  utl::error FLW 941 "The line-buffer macros do not fit the core."
}
puts [format "Line-buffer channels of %.3f um" $channel]

# Place the pairs flush with the north edge, pins facing the channel
set y [expr {$core_top - $macro_height}]
foreach {west east} $macros left $lefts {
  place_macro_firm $west $left $y MY
  place_macro_firm $east [expr {$left + $macro_width + $channel}] $y R0
}
