# Tag sub-bank partition

export DESIGN_NAME = tag_subbank
MACRO_MASTERS = fakeram_256x128 fakeregfile_128x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common/partition.mk

# Floorplan
export FLOORPLAN_STACK = fakeram_256x128 2
export FLOORPLAN_BAND = 0

# Placement
# Place for timing alone: the global router finds no overflow (23% of the tracks used),
# while the placer's estimate counts the tiles over the macros as overflowed and
# inflated the cells by 13%.
export GPL_ROUTABILITY_DRIVEN = 0

# ECO
export ECO_EDIT_TCL = $(COMMON_DIR)/scan_port_hold.tcl
