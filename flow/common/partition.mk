# Settings of both partitions

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export COMMON_DIR := $(PROJECT_ROOT)/flow/common
export LEVEL_DIR := $(PROJECT_ROOT)/flow/$(DESIGN_NAME)
export PLATFORM = asap7
include $(COMMON_DIR)/levels.mk

# Runs
export NUM_CORES = 4

# Sources
DESIGN_JSON ?= $(PROJECT_ROOT)/designs/$(DESIGN_NAME).json
ifeq ($(wildcard $(DESIGN_JSON)),)
  $(error design description $(DESIGN_JSON) is missing)
endif
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).sdc

# Macro views
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Cells and corners
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/wire_rc.tcl
export MAX_ROUTING_LAYER = M5

# Synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
export FLOORPLAN_UTILIZATION = 53
export FLOORPLAN_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(COMMON_DIR)/floorplan_outline.tcl
export SCAN_SKIP_PATTERNS = u_*_sync/* */u_*_sync/*
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macro_place.tcl
export MACRO_HALO = 1.08
export MIN_ROW_LENGTH = 14
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export PDN_TCL = $(COMMON_DIR)/pdn.tcl
export PDN_STRAP_PITCH = 5.4
export PDN_STRAP_OFFSET = 1.08
export POST_PDN_TCL = $(COMMON_DIR)/grid_check.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.62
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/grid_check.tcl

# Clock tree
export PRE_CTS_TCL = $(COMMON_DIR)/macro_clock_gates.tcl
export MACRO_CLOCK_PINS = clk wclk rclk
export MACRO_CLOCK_GATE = ICGx4_ASAP7_75t_L
