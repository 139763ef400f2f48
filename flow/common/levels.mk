# Settings of every level
# Each level's config reads this file first and adds or overrides its own settings.

# Runs
export OR_SEED = 7411

# Synthesis
export LLC_SDC_USE = flow
export ABC_CLOCK_PERIOD_IN_PS = 1041.6
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_REPEATABLE_BUILD = 1

# Cells and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# Floorplan
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
# Repair slew and load with a fifth to spare, because the extracted wires of the routed
# sub-bank left 51 pins over the 320 ps slew limit that the estimates had met
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Scan
# Four core chains and one ring chain of the level's own flops, stitched by location once
# the cells have places and ordered by leaf clock net once the tree is built
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = core_clk 4 ring_clk 1
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_R

# Clock tree
# Repair after the tree against the SDC read again, so that port budgets count from it
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export REPAIR_BUFFER_PERCENT = 40

# Routing
export SKIP_REPORT_METRICS = 1

# ECO
# Repair setup, hold and slew on the routed database against its extracted wires
export ECO_SCRIPT = $(COMMON_DIR)/eco.tcl

# Abstract
export ABSTRACT_SOURCE = 6_final
export ABSTRACT_CORNERS = slow typical fast
export ABSTRACT_DIR = $(PROJECT_ROOT)/build/abstracts/$(DESIGN_NAME)
export ABSTRACT_SCRIPT = $(COMMON_DIR)/abstract.tcl
export ABSTRACT_SDC_FILE = $(SDC_FILE)
