# Place and route with laypnr, which runs the stock flow's scripts
PNR ?= laypnr
export OPENROAD_EXE := $(shell command -v $(PNR))

# Repair after placement: the tool's own area-for-slack setting
export PRE_REPAIR_TIMING_POST_PLACE_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/place_repair.tcl
