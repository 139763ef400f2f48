# Probe, not part of the build or CI: the top's ECO edits with a signal wire for the repair's own
# estimates that matches the worst routed net of top-p15
# After top-p15's second ECO round the net from place9074/Y to _14946_/B ran down M3, along M2 in
# the gap under the data path and up M6 and M7: 9.74 kOhm and 49.2 fF over 189 um between its
# pins, where the top's estimate on M4 to M7 gives about 16 Ohm/um. Run in a build folder of its
# own that holds copies of the top's 6_0_routed.odb, .sdc, .spef and 6_eco_stuck_pins.txt:
#   make --file=$FLOW_HOME/Makefile --file=flow/common/level.mk \
#     DESIGN_CONFIG=flow/llc_top/config.mk WORK_HOME=FOLDER NUM_CORES=6 \
#     'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*' \
#     ECO_EDIT_TCL=$PWD/flow/probes/llc_top_eco_wire_rc.tcl run 'RUN_SCRIPT=$(ECO_SCRIPT)' RUN_LOG_NAME_STEM=6_eco
if { $::eco_step eq "before_global_route" } {
  set_wire_rc -signal -resistance 5.2e-02 -capacitance 2.5e-01
}
source $::env(LEVEL_DIR)/eco_edits.tcl
