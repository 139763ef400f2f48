# Top repair after the tree

# Balance the partitions' clocks against the top's registers, before the SDC is read again
set_propagated_clock [all_clocks]
source $::env(LEVEL_DIR)/clock_repeaters.tcl
source $::env(LEVEL_DIR)/clock_balance.tcl

source $::env(LEVEL_DIR)/feedthrough.tcl
source $::env(COMMON_DIR)/post_cts.tcl

# Repair slew and load on the reordered scan links
# The reorder joins flops of different leaves by new wires, and the top skips the repair at
# global route, so those links kept up to 960 ps of slew into SI pins (sign-top-3).
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

# Repair timing again around the new buffers and legalize
repair_timing_helper -max_buffer_percent $::env(REPAIR_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
