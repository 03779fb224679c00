# Layout in the stock flow, restarted from the stage whose inputs changed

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

# The stitching hook writes the chain order here.
export SCAN_CHAINS_FILE = $(abspath $(LAYOUT_DIR))/scan_chains.txt

LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(LAYOUT_DIR)) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)'

FLOORPLAN_INPUTS = $(LAYOUT_NETLIST) $(LAYOUT_SDC) tools/layout.mk \
  flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl

# Content sums, rewritten only when they change. Each stage hashes its own
# section of the configuration, from its heading to the next one.
define update_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(LAYOUT_DONT_USE)'; awk '$(2)' flow/config.mk | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

section = /^\# $(1)/ { on = 1 } /^\# $(2)/ { exit } on

.PHONY: layout-sums
layout-sums: ;

# A clean checkout gets its netlist made before the first sum.
$(LAYOUT_DIR)/floorplan.sum: layout-sums | $(LAYOUT_NETLIST)
	$(call update_sum,$(FLOORPLAN_INPUTS),/^# Placement/ { exit } { print })

$(LAYOUT_DIR)/place.sum: $(LAYOUT_RESULTS)/2_floorplan.odb layout-sums
	$(call update_sum,$< flow/scan_stitch.tcl flow/place_hold.tcl flow/place_release.tcl flow/spare_cells.tcl tools/place_repair.tcl,$(call section,Placement,Clock tree))

$(LAYOUT_DIR)/cts.sum: $(LAYOUT_RESULTS)/3_place.odb layout-sums
	$(call update_sum,$< flow/cts_prepare.tcl flow/cts_repair.tcl flow/report_stage.tcl,$(call section,Clock tree,Routing))

$(LAYOUT_DIR)/route.sum: $(LAYOUT_RESULTS)/4_cts.odb layout-sums
	$(call update_sum,$< flow/route_constant_nets.tcl flow/route_margin.tcl flow/report_stage.tcl,$(call section,Routing,Final))

$(LAYOUT_DIR)/final.sum: $(LAYOUT_RESULTS)/5_route.odb layout-sums
	$(call update_sum,$< flow/report_stage.tcl,$(call section,Final,End))

# Stages
# Each leaves its database in the results and a summary of its timing and
# size in the layout folder.
.DELETE_ON_ERROR:

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_DIR)/floorplan.sum
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth do-floorplan
	cp $(LAYOUT_RESULTS)/2_1_pin_order.tcl $(LAYOUT_DIR)/pin_order.tcl

# The placed database is the one after timing repair.
$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_DIR)/place.sum
	$(LAYOUT_FLOW) do-place do-3_6_place_repair_timing
	cp $(LAYOUT_RESULTS)/3_6_place_repair_timing.odb $@

# The report also writes the placed DEF. A change of the report alone does
# not place again.
$(LAYOUT_DIR)/place_report.txt: $(LAYOUT_RESULTS)/3_place.odb flow/report_place.tcl
	LAYOUT_DEF=$(abspath $(LAYOUT_DIR))/3_place.def LAYOUT_REPORT=$(abspath $(LAYOUT_DIR))/place_report.txt \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_report

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_DIR)/cts.sum
	$(LAYOUT_FLOW) do-cts
	LAYOUT_STAGE=4_cts LAYOUT_REPORT=$(abspath $(LAYOUT_DIR))/4_cts_report.txt \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) RUN_LOG_NAME_STEM=4_report

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_DIR)/route.sum
	$(LAYOUT_FLOW) do-route
	LAYOUT_STAGE=5_route LAYOUT_REPORT=$(abspath $(LAYOUT_DIR))/5_route_report.txt \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) RUN_LOG_NAME_STEM=5_report

# Sign-off reads the final DEF and GDS from the layout folder.
$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/final.sum
	$(LAYOUT_FLOW) do-finish do-gds
	cp $(foreach kind,def v sdc spef,$(LAYOUT_RESULTS)/6_final.$(kind)) $(LAYOUT_DIR)
	LAYOUT_STAGE=6_final LAYOUT_REPORT=$(abspath $(LAYOUT_DIR))/6_final_report.txt \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) RUN_LOG_NAME_STEM=6_report_stage
	cp $(LAYOUT_RESULTS)/6_final.gds $@

.PHONY: floorplan place cts route final image check-floorplan
floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb

place: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_DIR)/place_report.txt

cts: $(LAYOUT_RESULTS)/4_cts.odb

route: $(LAYOUT_RESULTS)/5_route.odb

final: $(LAYOUT_DIR)/6_final.gds $(LAYOUT_DIR)/place_report.txt

# Pictures come from OpenROAD itself, which reads the DEF.
image: $(LAYOUT_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $(LAYOUT_DEF)) LAYOUT_IMAGE=$(abspath $(LAYOUT_IMAGE)) \
	  $(LAYOUT_FLOW) OPENROAD_EXE=$(shell command -v openroad) run RUN_SCRIPT=$(abspath scripts/layout_image.tcl) RUN_LOG_NAME_STEM=3_image

check-floorplan:
	LAYOUT_DEF=$(abspath $(LAYOUT_DEF)) PENDING_FILE=$(abspath signoff/pending) \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=3_check

# Scan shift of the routed netlist through every chain.
# BREAK=CHAIN:POSITION[:swap] cuts or swaps one link in a copy, which must fail.
.PHONY: scan-check
scan-check: $(LAYOUT_DIR)/6_final.gds
	$(SCAN_SHIFT_RUN) $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/scan_shift $(BREAK)

# Layout figures that sign-off does not measure, held to their targets
.PHONY: layout-reports
layout-reports: $(LAYOUT_DIR)/6_final.gds
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath scripts/layout_reports.tcl) RUN_LOG_NAME_STEM=6_layout_reports
