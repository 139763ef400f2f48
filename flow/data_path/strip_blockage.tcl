# Link-pin strip, thinned during global placement

# Find the strip under the mdin and mdout pins
# The outgoing line's beat registers and the 512-bit store path of incoming lines settle
# beside these pins. On dp-p14 the rows within 12 um of the pins, from 35 um west of the
# first mdin pin to the last mdout pin, filled to 66 to 79% after the tree, against 24 to
# 55% before those registers, and detailed routing stalled there at 165 to 1,929
# violations for 45 iterations. Capped at 45% in global placement, the same rows held 22
# to 27% (probe dpx).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set link_x {}
foreach bterm [$block getBTerms] {
  if { [string match {mdin_*} [$bterm getName]] || [string match {mdout_*} [$bterm getName]] } {
    foreach bpin [$bterm getBPins] {
      lappend link_x [expr {double([[$bpin getBBox] xMin]) / $dbu}]
    }
  }
}
if { [llength $link_x] == 0 } {
  utl::error FLW 993 "No mdin or mdout pin found for the strip blockage."
}
set core [$block getCoreArea]
set strip_left [expr {max(double([$core xMin]) / $dbu, [tcl::mathfunc::min {*}$link_x] - 35.0)}]
set strip_right [expr {min(double([$core xMax]) / $dbu, [tcl::mathfunc::max {*}$link_x])}]
set strip_bottom [expr {double([$core yMin]) / $dbu}]
set strip_top [expr {$strip_bottom + 12.0}]

# Cap the strip's density while the cells find their places
create_blockage -region [list $strip_left $strip_bottom $strip_right $strip_top] -max_density 45
utl::info FLW 994 [format "Strip under the link pins capped at 45%% from x %.2f to %.2f um, y %.2f to %.2f um." \
  $strip_left $strip_right $strip_bottom $strip_top]
