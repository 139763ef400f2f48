# Data path partition

export DESIGN_NAME = data_path
MACRO_MASTERS = fakeregfile_64x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common/partition.mk

# Runs
# Eight threads: detailed routing of dp-p14 ran 45 iterations in 2 hours 10 minutes on four
export NUM_CORES = 8

# Floorplan
export FLOORPLAN_STACK = fakeregfile_64x64 1
# Give the band under the macros 56 um of rows, four times the minimum. The partition
# holds twice the planned logic, and the mesh data buses cross the whole macro row in
# the band: at global route after the tree, with the hold buffers in, a 42 um band
# overflowed by 461 (M2 244, M4 156) and a 56 um band, with the same cells on a core
# of 172.8 x 84.24 um, by none.
export FLOORPLAN_BAND = 56
export SOUTH_PIN_LIST = $(PROJECT_ROOT)/floorplan/south_pins.csv
export LINE_CHANNEL = 26

# Placement
# Thin out the rows under the mdin and mdout pins during global placement
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/strip_blockage.tcl
export PRE_RESIZE_TCL = $(LEVEL_DIR)/strip_release.tcl

# Clock tree
# Build the tree without the double-spaced rule: the global router, short of tracks in the
# band, turned the rule off one clock net at a time and restarted for each of the 600 nets.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Routing
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl
# Finish the global route with what overflow is left, so that the detailed router
# and the sign-off tool show where the band is short of tracks
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# ECO
# A third round: the second round's 61 routed nets were not extracted again, and two of them
# kept 333.4 and 327.2 ps of slew against 320 (sign-dp-6)
export ECO_ROUNDS = 3
