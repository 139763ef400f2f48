# Slice top level

export DESIGN_NAME = llc_top
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export COMMON_DIR := $(PROJECT_ROOT)/flow/common
export LEVEL_DIR := $(PROJECT_ROOT)/flow/llc_top

# Runs
# Eight threads: detailed routing of the first pass took 82 minutes for its first
# iteration on four
export NUM_CORES = 8
export OR_SEED = 7411
export SYNTH_REPEATABLE_BUILD = 1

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
export LLC_SDC_USE = flow
export ABC_CLOCK_PERIOD_IN_PS = 1041.6

# Partitions, from their abstracts
PARTITIONS = tag_subbank data_path
ABSTRACT_ROOT ?= $(PROJECT_ROOT)/build/abstracts
export ADDITIONAL_LEFS = $(foreach block,$(PARTITIONS),$(ABSTRACT_ROOT)/$(block)/$(block).lef)
export ADDITIONAL_LIBS = $(foreach block,$(PARTITIONS),$(ABSTRACT_ROOT)/$(block)/$(block)_slow.lib)
FAST_PARTITION_LIBS = $(foreach block,$(PARTITIONS),$(ABSTRACT_ROOT)/$(block)/$(block)_fast.lib)
TYPICAL_PARTITION_LIBS = $(foreach block,$(PARTITIONS),$(ABSTRACT_ROOT)/$(block)/$(block)_typical.lib)

# Cells and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_PARTITION_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TYPICAL_PARTITION_LIBS)
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/wire_rc.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Floorplan
export SOUTH_PIN_LIST = $(PROJECT_ROOT)/floorplan/south_pins.csv
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export SCAN_SKIP_PATTERNS = *_sync.stage1* *_sync.q$$*
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export MACRO_HALO = 2.16
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.55
export TNS_END_PERCENT = 100
# Repair slew and load with a fifth to spare, because the extracted wires of the routed
# sub-bank left 51 pins over the 320 ps slew limit that the estimates had met
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/place_repair.tcl

# Scan
# The top's own four core chains and one ring chain, stitched by location once the cells have places
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = core_clk 4 ring_clk 1
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_R

# Clock tree
# The partitions are sinks of the top's tree, and the tree builder takes their insertion delay
# from the clock tree path arcs of their timing views.
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export REPAIR_BUFFER_PERCENT = 40

# Routing
export SKIP_REPORT_METRICS = 1

# Abstract
export ABSTRACT_SOURCE = 6_final
export ABSTRACT_CORNERS = slow typical fast
export ABSTRACT_DIR = $(PROJECT_ROOT)/build/abstracts/$(DESIGN_NAME)
export ABSTRACT_SCRIPT = $(COMMON_DIR)/abstract.tcl
export ABSTRACT_SDC_FILE = $(SDC_FILE)
