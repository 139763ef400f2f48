# Data path pin edges

source $::env(COMMON_DIR)/macros.tcl
source $::env(COMMON_DIR)/pin_list.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_length 0.384

# Place the data-array and mesh data pins where the top's pin list puts them
set south 0
foreach row [read_pin_list $::env(SOUTH_PIN_LIST)] {
  lassign $row pin interface x local_x
  if { $local_x eq "" } {
    continue
  }
  place_pin -pin_name $pin -layer M5 -location [list $local_x 0] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
  incr south
}
puts "Placed $south south pins from $::env(SOUTH_PIN_LIST)"

# Return the names of the ports that match the patterns
proc port_names { patterns } {
  return [lmap port [get_ports $patterns] { get_full_name $port }]
}

# Keep the sub-bank commands, the top's links, clocks and scan on the north edge
set_io_pin_constraint -region top:* -pin_names [port_names {
  dmd_* swp_* wb_ticket memreq_* line_* rdrsp_* rst_n core_clk ring_clk scan_*
}]

# Bring the ring in on the west edge and out on the east edge, below the macros
set core [$block getCoreArea]
lassign [macro_size fakeregfile_64x64] macro_width macro_height
set band_top [expr {double([$core yMax]) / $dbu - $macro_height - $::env(MACRO_HALO)}]
set_io_pin_constraint -region [format "left:0-%.3f" $band_top] -pin_names [port_names ring_in_*]
set_io_pin_constraint -region [format "right:0-%.3f" $band_top] -pin_names [port_names ring_out_*]

# Keep the north pins off the macros, which sit flush with the north edge
# A pin over a macro reaches the logic only past the macro's blocked layers: the global
# router counted 73 of its 293 overflows in tiles without capacity along the north edge,
# over macros, where the pin placer had put 158 of the 467 north pins.
set excluded 0
foreach macro [macros_of_master fakeregfile_64x64] {
  set box [$macro getBBox]
  set west [expr {double([$box xMin]) / $dbu - $::env(MACRO_HALO)}]
  set east [expr {double([$box xMax]) / $dbu + $::env(MACRO_HALO)}]
  append ::env(PLACE_PINS_ARGS) [format " -exclude top:%.3f-%.3f" $west $east]
  incr excluded
}
puts "Kept the north pins off $excluded macros"
