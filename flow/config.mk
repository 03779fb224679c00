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
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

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
export PLACE_DENSITY          = 0.68
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
