# Magnetite-RRE build: synthesis, testbench, lint and sign-off runs.
# The tools and their command lines are in tools/tools.mk, the layout targets in flow/layout.mk.

include tools/tools.mk
-include flow/layout.mk
-include flow/views.mk
-include eco/eco.mk
-include tests/throughput/throughput.mk
-include tests/units/units.mk
-include tests/directed/directed.mk

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: synth synth-units bench lint signoff-fast early

DESIGN := design.json
BUILD := build/rre
SYNTH_DIR := $(BUILD)/synth$(if $(BANKS),_banks$(BANKS))
UNITS_DIR := $(BUILD)/synth_units
BENCH_DIR := $(BUILD)/bench
LINT_DIR := $(BUILD)/lint
PLACED_DEF := $(BUILD)/layout/3_place.def

# design.json is the one list of sources, bench runs and clocks
read_design = python3 -c 'import json, sys; d = json.load(open("$(DESIGN)")); print(" ".join(eval(sys.argv[1])))'
RTL := $(shell $(read_design) 'd["files"]')
BENCH_TOP := $(shell $(read_design) '[d["bench"]["top"]]')
BENCH_FILES := $(shell $(read_design) 'd["bench"]["files"]')
BENCH_RUNS := $(shell $(read_design) '[run.replace(" ", "|") for run in d["bench"]["plusargs"]]')
BENCH_SECONDS := $(shell $(read_design) '[str(d["bench"]["seconds"])]')
PERIOD_NS := $(shell $(read_design) '[str(d["clocks"][0]["period_ns"])]')

RAMS := fakeram_256x128 fakeram7_256x34 fakeram7_256x32
CELL_MODELS := $(wildcard tb/cells/*.v)

# Synthesis
# make synth SYNTH_FLOORPLAN=build/rre/layout/3_place.def estimates wires in that floorplan,
# and make synth BANKS=4 builds the four-bank variant in a folder of its own.
SYNTH_FLOORPLAN ?=
BANKS ?=
export SYNTH_FLOORPLAN BANKS

synth: $(SYNTH_DIR)/rre.v
	@cat $(SYNTH_DIR)/cells.txt

# The netlist follows the content of its sources, summed before the run, so a
# source edited while synthesis reads it starts the run again next time.
.PHONY: synth-sums
synth-sums: ;

$(SYNTH_DIR).sum: synth-sums
	@mkdir -p $(@D)
	@{ sha256sum $(RTL) $(SYNTH_SCRIPT) constraints/rre_func.sdc $(DESIGN) tools/tools.mk; echo '$(BANKS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi

$(SYNTH_DIR)/rre.v: $(SYNTH_DIR).sum
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) flat $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# Cell counts by unit, from a second run that keeps the unit modules
synth-units: $(UNITS_DIR)/cell_usage.txt
	@grep -E '^=== |cells$$' $(UNITS_DIR)/cell_usage.txt

$(UNITS_DIR)/cell_usage.txt: $(RTL) $(SYNTH_SCRIPT) constraints/rre_func.sdc $(DESIGN)
	rm -rf $(UNITS_DIR)
	mkdir -p $(UNITS_DIR)
	$(SYNTH) $(SYNTH_SCRIPT) $(UNITS_DIR) units $(RTL) > $(UNITS_DIR)/synth.log 2>&1 || { tail -20 $(UNITS_DIR)/synth.log; exit 1; }

# Testbench in Verilator, as sign-off runs it
# The kit's fakeram models OR each write into the old word; the bench uses copies that write plainly.
RAM_MODELS := $(RAMS:%=$(BENCH_DIR)/models/%.v)

$(BENCH_DIR)/models/%.v: $(PLATFORM_DIR)/verilog/%.v
	mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

$(BENCH_DIR)/obj/V$(BENCH_TOP): $(RTL) $(BENCH_FILES) $(RAM_MODELS) $(CELL_MODELS) $(DESIGN)
	rm -rf $(BENCH_DIR)/obj
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique -j 4 --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj \
	    $(RTL) $(RAM_MODELS) $(CELL_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	@failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr '|' ' '); \
	    log=$(BENCH_DIR)/run.$$(echo $$run | tr -d '+' | tr '|' ',').log; \
	    timeout 120 $< +verilator+seed+1 $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    last=$$(grep -v -E '^- |^FIGURE |^\s*$$' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $$log; then \
	        echo "pass  $$args"; \
	    else \
	        why=$$(grep -m 1 "BENCH FAIL" $$log || echo "$$last"); \
	        echo "FAIL  $$args: $$why ($$log)"; failed=$$((failed + 1)); \
	    fi; \
	    grep '^FIGURE ' $$log | sed 's/^/      /'; \
	done; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	echo "$$failed failed, $$seconds s for all runs (at most $(BENCH_SECONDS))"; \
	[ $$failed -eq 0 ] && awk "BEGIN { exit !($$seconds <= $(BENCH_SECONDS)) }"

# Lint
# Every source file must be named in design.json, and Verilator's full lint must be clean.
# The kit models are only read: their own warnings are waived, and Verilator skips their
# specify blocks. rtl/lint.vlt holds the design's waivers, each with its reason.
lint: $(RAM_MODELS)
	@python3 -c 'import glob, json, sys; d = json.load(open("$(DESIGN)")); \
	    missing = sorted(set(glob.glob("rtl/*.v")) - set(d["files"])) + sorted(set(glob.glob("tb/*.sv")) - set(d["bench"]["files"])); \
	    [print("not in $(DESIGN): " + name) for name in missing]; sys.exit(bool(missing))'
	mkdir -p $(LINT_DIR)
	printf '`verilator_config\nlint_off -file "*/models/*"\nlint_off -file "*tb/cells/*"\n' > $(LINT_DIR)/models.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN --top-module rre $(LINT_DIR)/models.vlt rtl/lint.vlt $(RTL) $(RAM_MODELS) $(CELL_MODELS)

# Four-state reset check: no control output is unknown after reset, on the
# RTL and on the synthesized netlist
.PHONY: xcheck
xcheck: $(RAM_MODELS) $(SYNTH_DIR)/rre.v
	RAM_MODELS_DIR=$(BENCH_DIR)/models $(RESET_X_RUN) $(BUILD)/xcheck/rtl rtl
	RAM_MODELS_DIR=$(BENCH_DIR)/models $(RESET_X_RUN) $(BUILD)/xcheck/synth $(SYNTH_DIR)/rre.v

# Sign-off
signoff-fast:
	signoff run signoff/rre.toml --only lock,design,bench,mutants,coverage,faults --out build/signoff-fast

# Constraints and taps on the placed design, or on the netlist before there is one
early: $(if $(wildcard $(PLACED_DEF)),,$(SYNTH_DIR)/rre.v)
	signoff run signoff/rre.toml --early $(if $(wildcard $(PLACED_DEF)),$(PLACED_DEF),$(SYNTH_DIR)/rre.v) --out build/signoff-early

# The bump points of the IR check follow the die and the M9 straps of the
# final layout; run this after a change of either and commit signoff/rre.toml.
.PHONY: bumps
bumps: $(BUILD)/layout/6_final.gds
	python3 scripts/bump_sources.py $(BUILD)/layout/6_final.def

# Routed layout: negative slack or router DRC markers that signoff/pending
# does not list fail
.PHONY: check-route
check-route:
	python3 scripts/check_route.py $(BUILD)/layout signoff/pending

# Equivalence of the routed netlist with the RTL, scan held off
.PHONY: equiv
equiv: $(BUILD)/layout/6_final.gds $(SYNTH_DIR)/rre.v
	$(EQUIV_CHECK) $(BUILD)/layout/6_final.v $(BUILD)/equiv

# Continuous integration: sign-off of the sources, bench, mutants and
# coverage, lint, the reset check, the flow at full size through detailed routing
# with the early sign-off of the placed design and the floorplan check, then
# equivalence and the scan shift of the final netlist, the pin order, and
# the ECO rounds of the 1.20 GHz revision with their route check, frozen
# parts, early sign-off, touched share and equivalence with the base. Each
# step fails the run on its own.
.PHONY: ci
ci:
	$(MAKE) signoff-fast
	$(MAKE) unit-bench
	$(MAKE) directed-bench
	$(MAKE) lint
	$(MAKE) synth
	$(MAKE) xcheck
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) early
	$(MAKE) route
	$(MAKE) check-route
	$(MAKE) final
	$(MAKE) equiv
	$(MAKE) scan-check
	$(MAKE) check-pin-order
	$(MAKE) eco
	$(MAKE) eco-check-route
	$(MAKE) eco-check-frozen
	$(MAKE) eco-early
	$(MAKE) eco-touched
	$(MAKE) eco-equiv

# Sign-off: every result rebuilt to GDS, the sign-off command, and the
# project's own checks. Each miss must stand in signoff/pending, the own
# checks' under keys without a colon.
SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff:
	$(MAKE) synth
	$(MAKE) final
	$(MAKE) eco
	status=0; \
	signoff run signoff/rre.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/rre || status=1; \
	scripts/own_checks.sh rre $(BUILD)/layout signoff/pending || status=1; \
	signoff run signoff/rre_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/rre_eco || status=1; \
	scripts/own_checks.sh rre_eco signoff/pending || status=1; \
	exit $$status
