# Tools of the rre flow and their command lines

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# Synthesis: gatesyn with the project's script
SYNTH ?= gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT)

# Place and route: laypnr, which takes OpenROAD's command line and Tcl;
# layout.mk hands it to the layout flow
PNR ?= laypnr
# One Tcl script in batch: $(PNR_BATCH) THREADS SCRIPT
PNR_BATCH = $(PNR) -exit -no_init -threads

# Simulation: Poppy, four-state
# The reset check runs on the RTL or a netlist, the shift on a stitched one.
SIM ?= poppy
SIM_RUN = $(SIM) sim
export SIM
RESET_X_RUN = tools/reset_x.sh
SCAN_SHIFT_RUN = tools/scan_shift.sh

# Equivalence: eqcheck on a job file
EQUIV ?= eqcheck
EQUIV_RUN = $(EQUIV) --config

# Equivalence with the RTL, scan held off: $(EQUIV_CHECK) NETLIST WORK_DIR
EQUIV_CHECK = SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh
