# Repair after the tree

# Order each scan chain by leaf clock net, so that chain links need no hold buffers
source $::env(COMMON_DIR)/scan_reorder.tcl

# Read the constraints again, so that the port budgets count from the built tree
# The parasitics come first: the SDC picks the register nearest the mean clock arrival
# as the budgets' reference pin, and without wires it picked one in the data path that
# the wires then made 9 ps earlier at the fast corner than the one picked with them,
# which took 9 ps of hold slack from every input port.
log_cmd estimate_parasitics -placement
set ::clock_tree_built 1
log_cmd read_sdc $::env(LEVEL_SDC_FILE)
report_clock_skew -setup

# Repair against them and legalize
# The scan chains and the input ports need thousands of hold buffers in the data path,
# more than the repair's default cap of a fifth of the instances.
repair_timing_helper -max_buffer_percent $::env(REPAIR_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
