# Probe, not part of the build or CI: slew at a scan_out port with stronger port buffers
# Run in a build folder of its own whose results hold copies of the top's 6_eco_round.odb and
# 6_eco_round.spef (the start of the ECO's last round) and 6_0_routed.sdc:
#   make --file=$FLOW_HOME/Makefile --file=flow/common/level.mk \
#     DESIGN_CONFIG=flow/llc_top/config.mk WORK_HOME=FOLDER NUM_CORES=4 \
#     'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*' \
#     run RUN_SCRIPT=$PWD/flow/probes/llc_top_port_drive.tcl
# Run pd1 of the eighteenth pass, on top-p17.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_round.odb 6_0_routed.sdc
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_round.spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
report_check_types -max_slew -violators -digits 1
report_net -digits 2 scan_out\[26\]
report_net -digits 2 source_flit\[219\]
foreach master {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
  replace_cell [sta::find_instance output5981] $master
  set port [get_ports scan_out\[26\]]
  puts [format "%s: scan_out\[26\] %.1f ps rise, %.1f ps fall; output5981/Y %.1f ps" $master \
    [get_property $port slew_max_rise] [get_property $port slew_max_fall] \
    [get_property [get_pins output5981/Y] slew_max_rise]]
}
