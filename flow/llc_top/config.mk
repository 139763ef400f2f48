# Slice top level

export DESIGN_NAME = llc_top
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export COMMON_DIR := $(PROJECT_ROOT)/flow/common
export LEVEL_DIR := $(PROJECT_ROOT)/flow/llc_top
include $(COMMON_DIR)/levels.mk

# Runs
# Twelve threads: detailed routing of the first pass took 82 minutes for its first
# iteration on four, and the fifth pass's routing 102 minutes in all on eight
export NUM_CORES = 12

# Sources
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
ifeq ($(wildcard $(DESIGN_JSON)),)
  $(error design description $(DESIGN_JSON) is missing)
endif
# Read the top's own RTL only, since the partitions come in as Liberty cells; the SRAM wrappers
# name macros that only the partitions load
TOP_RTL = $(filter rtl/common/% rtl/top/%,$(shell jq -r '.files[]' $(DESIGN_JSON)))
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(filter-out %_sram.sv,$(TOP_RTL)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/llc_top.sdc
export TOP_SDC_FILE = $(SDC_FILE)

# Partitions, from their abstracts
PARTITIONS = tag_subbank data_path
export ABSTRACT_ROOT ?= $(PROJECT_ROOT)/build/abstracts
export ADDITIONAL_LEFS = $(foreach block,$(PARTITIONS),$(ABSTRACT_ROOT)/$(block)/$(block).lef)
export ADDITIONAL_LIBS = $(foreach block,$(PARTITIONS),$(ABSTRACT_ROOT)/$(block)/$(block)_slow.lib)
FAST_PARTITION_LIBS = $(foreach block,$(PARTITIONS),$(ABSTRACT_ROOT)/$(block)/$(block)_fast.lib)
TYPICAL_PARTITION_LIBS = $(foreach block,$(PARTITIONS),$(ABSTRACT_ROOT)/$(block)/$(block)_typical.lib)

# Cells and corners
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_PARTITION_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TYPICAL_PARTITION_LIBS)
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/wire_rc.tcl

# Synthesis
export SYNTH_HIERARCHICAL = 0

# Floorplan
# The die is fixed at 563.22 x 281.61 um (2:1), the outline of the seventh pass
export DIE_OUTLINE = 563.220 281.610
export SOUTH_PIN_LIST = $(PROJECT_ROOT)/floorplan/south_pins.csv
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export SCAN_SKIP_PATTERNS = *_sync.stage1* *_sync.q$$*
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export MACRO_HALO = 2.16
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/place_repair.tcl
# The response merge's last three levels ahead of each mrsp_flit register move onto it after
# global placement, so that the late grants gate the sources' bits beside the OR tree and not
# beside the source queues (merge_place.tcl)
export MERGE_PLACE_LEVELS = 6
export MERGE_PLACE_DATA_PATH = u_data_path
export PRE_RESIZE_TCL = $(LEVEL_DIR)/merge_place.tcl

# Clock tree
# The partitions are sinks of the top's tree, and the tree builder takes their insertion delay
# from the clock tree path arcs of their timing views.
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export CLOCK_BALANCE_CELL = BUFx4_ASAP7_75t_L
# Leaf clusters of 20 within 60 um and a buffer every 60 um along the tree's branches
# The 678 registers on the ungated tree spread over the core. With the stock clustering its
# last branches were stars from one buffer to sinks up to 230 um away: 441 ps of slew at
# four leaf inputs and groups from 867 to 907 ps after the balance (probe x, clock wires
# estimated on M4 and M5). Clusters of 12 within 40 um gave no clock pin over the slew limit
# there (probe x2), but on this pass's placement they made the gated trees three levels
# deep: the balance then brought 341 groups to 954 ps with 2,249 buffers, whose clumps beside
# the response merge's clock gates kept the global router in its overflow loops for over
# 30 minutes (top-f). Clusters of 20 within 60 um: 1,035 buffers to 870 ps (probe f2); the
# stock clustering: 1,800 to 925 ps (probe f1).
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 60
# A tree-sized buffer half-way along each clock wire longer than 100 um, since the tree
# builder still left 14 clock pins over the slew limit with global-route parasitics (probe x2)
export CLOCK_REPEAT_CELL = BUFx24_ASAP7_75t_L
export CLOCK_REPEAT_DISTANCE = 100

# Routing
# Route without the repair at global route. After the tree (+51 ps) the global-route
# parasitics took setup to -154 ps and hold to -70 ps; the repair took 50 minutes, moved
# the cells by 12% of their wire length, and its incremental route had not ended after 24
# minutes. The timing ECO repairs the routed database against the partitions' final views.
export SKIP_INCREMENTAL_REPAIR = 1
# Route the worst 30% of the nets by slack with the router's resistance cost, which keeps
# their long runs on M4 to M7 where the estimates put them. With the stock layer assignment
# the response merge's nets from the band west of the data path ran round it on M2 and M3
# (top-p15: 345 um and 9.74 kOhm on its worst net), and the global-route parasitics read
# setup -702.3 ps, against -7.2 ps on the estimates after the tree; on the same placement
# with this setting they read -14.1 ps (probe grtp, runs/sixteenth_pass.rst). The ECO's
# incremental routes use the same setting.
export ENABLE_RESISTANCE_AWARE = 1
export GRT_CRITICAL_NETS_PERCENTAGE = 30
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -critical_nets_percentage $(GRT_CRITICAL_NETS_PERCENTAGE)
# Time the nets against the level's SDC and the built tree before the router ranks them
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl

# ECO
# Three rounds, as the data path: each round's new wires leave a few new slew misses
export ECO_ROUNDS = 3
export ECO_PRE_REPAIR_TCL = $(LEVEL_DIR)/eco_pre_repair.tcl
export ECO_EDIT_TCL = $(LEVEL_DIR)/eco_edits.tcl
# A repeater half way along a net whose extracted slew is within this margin (percent) of
# the limit, and whose farthest load is more than this many um from its driver
# (slew_repeaters.tcl)
export SLEW_REPEAT_CELL = BUFx6f_ASAP7_75t_L
export SLEW_REPEAT_MARGIN = 5
export SLEW_REPEAT_DISTANCE = 80
# Lead of each partition's registers on the top's own registers, in ps at the slow corner.
# Its wires make the top's path to a partition pin slow less from SS to FF than the trees,
# so a partition balanced at SS is late at FF: on sign-top-5a the data path sat 58 ps after
# the top's registers at SS and missed hold by 85.4 ps at FF on its inputs from top ports,
# while its outputs to top ports had 155 ps of hold slack at FF.
# The data path's lead was 100 ps, and in flat timing of eco-top-9 its registers were the
# earliest of the slice (781.0 ps, the latest 910.7): core-clock skew across the levels was
# 129.7 ps against 100. Half the lead, since the data path's SDC now holds its core-clock
# inputs against arrivals 20 ps before its registers' mean clock.
# At 50 ps the data path's mdin line buffer was the slice's earliest register clock in flat
# timing of top-p18 (680.7 ps, the latest 788.6 ps): 107.9 ps of skew, with the data path's
# own registers spread over 81.5 ps and the top's over 71.3 ps. At 35 ps the alignment adds
# one balance buffer ahead of the data path (23.3 ps), and flat timing of top-p19 reads
# 81.5 ps at SS and 70.1 ps at FF with hold met at both corners.
export PARTITION_CLOCK_LEAD = tag_subbank 40 data_path 35

# Finishing
# Stream each partition's own routed layout into the top's GDS, with the SRAM cells empty
export ADDITIONAL_GDS = $(foreach block,$(PARTITIONS),$(PROJECT_ROOT)/build/$(block)/results/asap7/$(block)/base/6_final.gds)
export GDS_ALLOW_EMPTY = fake.*
