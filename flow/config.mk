FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_DIR  := $(abspath $(FLOW_DIR)/..)

# Design
export PLATFORM        = asap7
export DESIGN_NAME     = rre
export DESIGN_NICKNAME = rre

export SYNTH_NETLIST_FILES ?= $(TOP_DIR)/build/rre/synth/rre.v
export SDC_FILE            ?= $(TOP_DIR)/constraints/rre_func.sdc

export ASAP7_USE_VT = LVT RVT SLVT
export NUM_CORES    = 4

# SRAM views, typical only, so both corners get the same file
SRAM_MACROS = fakeram_256x128 fakeram7_256x34 fakeram7_256x32

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Corners
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export CORE_UTILIZATION  = 62
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN       = 2

# The outline frozen at RTL freeze (ea62b36): 62% starting utilization for
# that netlist. Later netlists keep it, so the die stays 365.26 x 185.76 um.
export FROZEN_CORE_SIZE = 360.936 181.44
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Synthesis sized the netlist against placement estimates. The floorplan
# stage's repair times it with wire load models instead and resizes some
# 2,700 cells, so it gets a margin that every path meets.
export FLOORPLAN_SETUP_MARGIN = -870

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Macros, taps and grid
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# Placement
# The cells take 72% of the area that the macros leave, so a target of
# 0.76 leaves the placer room to pull each bank's logic to its SRAMs. A
# target at or below their share spreads the cells uniformly.
export PLACE_DENSITY          = 0.76
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Timed placement would resize the netlist while the cells are still
# clumped, and it left half of it on smaller or slower cells. It only weights
# nets here, and synthesis's buffers are held through it.
export GPL_KEEP_OVERFLOW = 0
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place_hold.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_release.tcl

# Scan chains are stitched on a first, untimed global placement.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Clock tree
# One tree from clk, with axil_clk behind its gate, of BUFx12 cells on M5.
# The skew bound keeps the builder from spending skew on data paths. Timing
# is repaired in the hook, once the constraints are read with the tree.
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL    = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL   = $(FLOW_DIR)/cts_repair.tcl
export CLOCK_TREE_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# The tree stage repairs setup to a margin, because routing's wires cost the
# banks' next-send-time paths about 12 ps after it (the layout of the
# release 1.1 RTL went from +3.6 ps at the tree to -8.7 ps routed).
export CTS_SETUP_MARGIN = 20

# Routing
# The platform's global routing adjustment of 0.25 on M2 to M7 routes this
# core at 68% without overflow. ASAP7's LEF has no antenna rules, so the
# antenna repair after global and detailed routing finds nothing here.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_constant_nets.tcl

# Global routing's repair keeps 10 ps in hand, because detailed routing
# took 9.6 ps off the worst path after it (+6.3 ps on global-route wires,
# -3.3 ps routed).
export ROUTE_SETUP_MARGIN   = 10
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_margin.tcl

# Final
# IR drop is judged at sign-off, fed at the bumps, so the flow's own analysis
# of a grid fed everywhere is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
