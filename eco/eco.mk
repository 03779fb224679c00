# ECO rounds of the 1.20 GHz revision on the routed base
# The base comes from make final and is only read here.

ECO_DIR          ?= build/rre_eco
ECO_ROUNDS        = round1 round2 swap
ECO_LAST          = $(lastword $(ECO_ROUNDS))
ECO_BASE_ODB      = $(LAYOUT_RESULTS)/6_final.odb
ECO_BASE_NETLIST  = $(LAYOUT_DIR)/6_final.v
ECO_RESULTS       = results/asap7/rre/base
ECO_SIGNOFF_EARLY ?= build/signoff-eco-early

# The rounds run in the stock flow's environment, with the base's cell bars.
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=4 \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)'

ECO_EQUIV_CHECK ?= EQUIV=$(EQUIV) tools/eco_equiv.sh

.PHONY: eco-sums
eco-sums: ;

# One round: $(call eco_round,NAME,INPUT_ODB,AFTER)
# A round's content sum covers its input database and every file that it
# reads, so it runs again only when one of them changes. AFTER orders it
# behind the round that writes its input.
define eco_round
$(ECO_DIR)/$(1).sum: $(3) eco-sums
	@mkdir -p $$(@D)
	@{ sha256sum $(2) eco/round.tcl eco/$(1).tcl eco/timing.tcl eco/round_report.py \
	    constraints/rre_eco_func.sdc constraints/rre_eco_shift.sdc flow/config.mk; \
	  echo '$(LAYOUT_DONT_USE)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$(@F) changed"; fi

$(ECO_DIR)/$(1)/report.txt: $(ECO_DIR)/$(1).sum
	rm -rf $(ECO_DIR)/$(1)
	mkdir -p $(ECO_DIR)/$(1)
	$(ECO_FLOW) WORK_HOME=$(abspath $(ECO_DIR)/$(1)) ECO_ROUND_DIR=$(abspath $(ECO_DIR)/$(1)) \
	  ECO_INPUT=$(abspath $(2)) ECO_EDITS=$(abspath eco/$(1).tcl) ECO_SDC=$(abspath constraints/rre_eco_func.sdc) \
	  run RUN_SCRIPT=$(abspath eco/round.tcl) RUN_LOG_NAME_STEM=round
	$(ECO_FLOW) WORK_HOME=$(abspath $(ECO_DIR)/$(1)) do-gds
	for when in before after; do \
	  for mode in func shift; do \
	    if [ $$$$when = before ]; then odb=$(abspath $(2)); else odb=$(abspath $(ECO_DIR)/$(1)/$(ECO_RESULTS))/6_final.odb; fi; \
	    $(ECO_FLOW) WORK_HOME=$(abspath $(ECO_DIR)/$(1)) ECO_TIMING_ODB=$$$$odb ECO_TIMING_MODE=$$$$mode \
	      ECO_TIMING_SDC=$(abspath constraints)/rre_eco_$$$$mode.sdc \
	      ECO_TIMING_REPORT=$(abspath $(ECO_DIR)/$(1))/timing_$$$${mode}_$$$$when.txt \
	      run RUN_SCRIPT=$(abspath eco/timing.tcl) RUN_LOG_NAME_STEM=timing_$$$${mode}_$$$$when > /dev/null || exit 1; \
	  done; \
	done
	python3 eco/round_report.py --round $(1) --base $(ECO_DIR)/$(firstword $(ECO_ROUNDS))/instances_before.tsv \
	  --before $(ECO_DIR)/$(1)/instances_before.tsv --after $(ECO_DIR)/$(1)/instances.tsv \
	  --timing $(foreach name,func_before func_after shift_before shift_after,$(ECO_DIR)/$(1)/timing_$(name).txt) \
	  --out $$@
endef

# Rounds in order, the first on the base and each later one on the round before.
# A new round needs its line here and its name in ECO_ROUNDS.
$(eval $(call eco_round,round1,$(ECO_BASE_ODB),$(ECO_BASE_ODB)))
$(eval $(call eco_round,round2,$(ECO_DIR)/round1/$(ECO_RESULTS)/6_final.odb,$(ECO_DIR)/round1/report.txt))
$(eval $(call eco_round,swap,$(ECO_DIR)/round2/$(ECO_RESULTS)/6_final.odb,$(ECO_DIR)/round2/report.txt))

# Final views, as sign-off reads them
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/$(ECO_LAST)/report.txt
	cp $(foreach kind,def v sdc spef,$(ECO_DIR)/$(ECO_LAST)/$(ECO_RESULTS)/6_final.$(kind)) $(ECO_DIR)
	cp $(ECO_DIR)/$(ECO_LAST)/$(ECO_RESULTS)/6_final.gds $@

.PHONY: eco eco-check-route eco-check-frozen eco-early eco-touched eco-equiv
eco: $(ECO_DIR)/6_final.gds
	@cat $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/$(round)/report.txt)

# The last round's routed slack and router DRC, held against signoff/pending.
# Earlier rounds may leave slack for later ones to mend.
eco-check-route: $(ECO_DIR)/6_final.gds
	python3 scripts/check_route.py $(ECO_DIR)/$(ECO_LAST) signoff/pending eco_

# Macros, the grid on M1 to M7 and the SLVT share, which the frozen check of
# sign-off does not hold
eco-check-frozen: $(ECO_DIR)/6_final.gds
	python3 scripts/check_eco_frozen.py $(LAYOUT_DIR)/6_final.def $(ECO_DIR)/6_final.def

eco-early: $(ECO_DIR)/6_final.gds
	signoff run signoff/rre_eco.toml --early $(ECO_DIR)/6_final.def --out $(ECO_SIGNOFF_EARLY)

# Share of the base's instances that the rounds touched, against 4%
eco-touched: $(ECO_DIR)/6_final.gds
	@status=0; for round in $(ECO_ROUNDS); do \
	  report=$(ECO_DIR)/$$round/report.txt; \
	  grep -E '^(round|total):' $$report | sed "s/^/$$round /"; \
	  line=$$(grep '^touched_pct ' $$report) || { echo "$$round: no touched share in $$report"; status=1; continue; }; \
	  echo "$$round $$line"; \
	  case "$$line" in *' pass') ;; *) status=1 ;; esac; \
	done; exit $$status

# Each round's netlist against the frozen base netlist
eco-equiv: $(ECO_DIR)/6_final.gds
	@status=0; for round in $(ECO_ROUNDS); do \
	  $(ECO_EQUIV_CHECK) $(ECO_BASE_NETLIST) $(ECO_DIR)/$$round/$(ECO_RESULTS)/6_final.v $(ECO_DIR)/$$round/equiv || status=1; \
	done; exit $$status
