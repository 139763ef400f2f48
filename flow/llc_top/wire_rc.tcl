# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate nets on M4 to M7, where the top's long buses run, and clocks on M4 and M5
# The router takes the clock nets to M4 and M5. Estimated on M6 and M7, one trunk of the
# tree (a BUFx24 to 17 buffers from x 33 to 336 um) read as fast and was routed with 650 ps
# of slew at its far ends (top-p6, sign-top-6a).
set_wire_rc -signal -layers {M4 M5 M6 M7}
set_wire_rc -clock -layers {M4 M5}
