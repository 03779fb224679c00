# Floorplan and placement in the stock flow, restarted from the stage whose inputs changed

LAYOUT_DIR     ?= build/rre/layout
LAYOUT_NETLIST ?= build/rre/synth/rre.v
LAYOUT_SDC     ?= constraints/rre_func.sdc
LAYOUT_DEF     ?= $(LAYOUT_DIR)/3_place.def
LAYOUT_IMAGE   ?= doc/layout.png

-include tools/layout.mk

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_RESULTS = $(LAYOUT_DIR)/results/asap7/rre/base

# Scan flops are sized like any other cell here, unlike in synthesis.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG*

LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(LAYOUT_DIR)) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)'

FLOORPLAN_INPUTS = $(LAYOUT_NETLIST) $(LAYOUT_SDC) tools/layout.mk \
  flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl

# Content sums, rewritten only when they change. Settings below the
# placement heading of the configuration don't restart the floorplan.
define update_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(LAYOUT_DONT_USE)'; awk '$(2)' flow/config.mk | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

.PHONY: layout-sums
layout-sums: ;

$(LAYOUT_DIR)/floorplan.sum: layout-sums
	$(call update_sum,$(FLOORPLAN_INPUTS),/^# Placement/ { exit } { print })

$(LAYOUT_DIR)/place.sum: $(LAYOUT_RESULTS)/2_floorplan.odb layout-sums
	$(call update_sum,$(LAYOUT_RESULTS)/2_floorplan.odb flow/report_place.tcl,{ print })

# Stages
$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_DIR)/floorplan.sum
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth do-floorplan
	cp $(LAYOUT_RESULTS)/2_1_pin_order.tcl $(LAYOUT_DIR)/pin_order.tcl

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_DIR)/place.sum
	$(LAYOUT_FLOW) do-place
	LAYOUT_DEF=$(abspath $(LAYOUT_DIR))/3_place.def LAYOUT_REPORT=$(abspath $(LAYOUT_DIR))/place_report.txt \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_report

.PHONY: floorplan place image check-floorplan
floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb

place: $(LAYOUT_RESULTS)/3_place.odb

# Pictures come from OpenROAD itself, which reads the DEF.
image: $(LAYOUT_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $(LAYOUT_DEF)) LAYOUT_IMAGE=$(abspath $(LAYOUT_IMAGE)) \
	  $(LAYOUT_FLOW) OPENROAD_EXE=$(shell command -v openroad) run RUN_SCRIPT=$(abspath scripts/layout_image.tcl) RUN_LOG_NAME_STEM=3_image

check-floorplan:
	LAYOUT_DEF=$(abspath $(LAYOUT_DEF)) \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=3_check
