# Probe, not part of the build or CI: hold slack of the paths from and into the response
# merge's source queue entries, which the clock alignment would make earlier
# Run in a build folder of its own whose results hold copies of the top's 6_final.odb,
# 6_final.sdc and 6_final.spef:
#   make --file=$FLOW_HOME/Makefile --file=flow/common/level.mk \
#     DESIGN_CONFIG=flow/llc_top/config.mk WORK_HOME=FOLDER NUM_CORES=2 \
#     'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*' \
#     run RUN_SCRIPT=$PWD/flow/probes/llc_top_queue_hold.tcl
# Run qh1 of the eighteenth pass, on top-p17.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
set queue [get_cells {u_response_merge.g_source*.u_queue.g_entry*.stored*}]
set data {}
foreach cell $queue {
  lappend data [get_pins [get_full_name $cell]/D]
}
set others {}
foreach cell [all_registers -edge_triggered] {
  if { ![string match {u_response_merge.g_source*.u_queue.g_entry*} [get_full_name $cell]] } {
    lappend others $cell
  }
}
report_checks -to [get_pins -of $queue -filter "direction==input"] -path_delay max \
  -format full_clock_expanded -digits 1 -fields {slew cap fanout} -group_path_count 1
foreach corner [sta::scenes] {
  puts "corner $corner: into the queue entries' data pins, hold"
  report_checks -through $data -path_delay min -corner $corner -digits 1 -group_path_count 3 -format end
  puts "corner $corner: from the queue entries to other registers, hold"
  report_checks -from $queue -to $others -path_delay min -corner $corner -digits 1 -group_path_count 3 -format end
  puts "corner $corner: from the queue entries, every endpoint, hold and setup"
  report_checks -from $queue -path_delay min -corner $corner -digits 1 -group_path_count 1 -format end
  report_checks -from $queue -path_delay max -corner $corner -digits 1 -group_path_count 1 -format end
}
