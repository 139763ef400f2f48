# Timing view and abstract of a partition

set design $::env(DESIGN_NAME)
set corner $::env(ABSTRACT_CORNER)
puts "Writing the $corner view of $design from $::env(ABSTRACT_SOURCE)"

# Load this corner's libraries alone
# A session with several corners gives every view the slow clock-to-output.
source $::env(PLATFORM_TCL)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
source $::env(LAYER_PARASITICS_FILE)

# Read the parasitics, then the constraints without driving cells
# The SDC picks the budgets' reference pin from the clock arrivals that it finds, so the
# wires come first. write_timing_model would count the clock port's driver into every arc.
set routed [expr { $::env(ABSTRACT_SOURCE) == "6_final" }]
if { $routed } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
set ::env(LLC_SDC_USE) views
set ::clock_tree_built [expr { $::env(ABSTRACT_SOURCE) in {4_cts 5_1_grt 5_route 6_final} }]
read_sdc $::env(ABSTRACT_SDC_FILE)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# Drop the source latency, which write_timing_model would add to the arcs
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $::env(ABSTRACT_DIR)/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
puts "Wrote $::env(ABSTRACT_DIR)/${design}_$corner.lib and $design.lef"
