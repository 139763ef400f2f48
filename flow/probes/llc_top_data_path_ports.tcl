# Probe, not part of the build or CI: setup and hold of the top's paths into and out of the
# data path, on the data path's timing view
# Run in a build folder of its own whose results hold copies of the top's 6_final.odb,
# 6_final.sdc and 6_final.spef:
#   make --file=$FLOW_HOME/Makefile --file=flow/common/level.mk \
#     DESIGN_CONFIG=flow/llc_top/config.mk WORK_HOME=FOLDER NUM_CORES=2 \
#     'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*' \
#     run RUN_SCRIPT=$PWD/flow/probes/llc_top_data_path_ports.tcl
# Run dp1 of the eighteenth pass, on top-p18.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
set data_path [get_cells u_data_path]
foreach corner [sta::scenes] {
  puts "== $corner from the data path, setup"
  report_checks -from $data_path -path_delay max -corner $corner -digits 1 -group_path_count 3 -format end
  puts "== $corner into the data path, hold"
  report_checks -to $data_path -path_delay min -corner $corner -digits 1 -group_path_count 5 -format end
  puts "== $corner into the data path, setup"
  report_checks -to $data_path -path_delay max -corner $corner -digits 1 -group_path_count 3 -format end
}
