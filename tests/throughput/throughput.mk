# Throughput runs with the probe on rtl/, or on a variant named by DESIGN
.PHONY: throughput

# DESIGN=name applies tests/throughput/designs/name.patch, made by diff -ru of rtl/
# against the variant, to a fresh copy of rtl/. It names the variant here only,
# so the Makefile keeps its own design.json.
THROUGHPUT_DESIGN := rtl
ifneq ($(filter throughput,$(MAKECMDGOALS)),)
ifeq ($(origin DESIGN),command line)
THROUGHPUT_DESIGN := $(DESIGN)
override DESIGN := design.json
$(if $(shell echo '$(THROUGHPUT_DESIGN)' | grep -xE '[A-Za-z0-9_.-]+' | grep -vxE '\.+'),,$(error DESIGN=$(THROUGHPUT_DESIGN) is not a variant name))
endif
endif

SEEDS ?= 1 2 3 4 5 6 7 8
THROUGHPUT_DIR := build/throughput/$(THROUGHPUT_DESIGN)
THROUGHPUT_PATCH := tests/throughput/designs/$(THROUGHPUT_DESIGN).patch
THROUGHPUT_RTL := $(if $(filter rtl,$(THROUGHPUT_DESIGN)),rtl,$(THROUGHPUT_DIR)/rtl)
THROUGHPUT_PROBE := tests/throughput/probe_pkg.sv tests/throughput/probe.sv
THROUGHPUT_LOGS := $(SEEDS:%=$(THROUGHPUT_DIR)/workload.seed%.log) $(THROUGHPUT_DIR)/paced.log

# The C++ is compiled without optimization: a build then takes about a minute
# instead of twelve, and a run still takes seconds.
THROUGHPUT_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j 3 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

throughput:
	rm -rf $(THROUGHPUT_DIR)
	mkdir -p $(THROUGHPUT_DIR)

# design variant
ifneq ($(THROUGHPUT_DESIGN),rtl)
	@test -f $(THROUGHPUT_PATCH) || { echo "no patch $(THROUGHPUT_PATCH)"; exit 1; }
	@! grep -m 1 '^Only in ' $(THROUGHPUT_PATCH) || { echo "$(THROUGHPUT_PATCH) leaves files out; make it with diff -ruN"; exit 1; }
	cp -r rtl $(THROUGHPUT_RTL)
	patch -p1 -d $(THROUGHPUT_RTL) --batch --fuzz=0 --no-backup-if-mismatch < $(THROUGHPUT_PATCH) > $(THROUGHPUT_DIR)/patch.log 2>&1 \
	    || { cat $(THROUGHPUT_DIR)/patch.log; exit 1; }
endif

# the bench's plain-write copies of the kit's SRAM models
	$(MAKE) --no-print-directory DESIGN=design.json $(RAM_MODELS)

# both benches with the probe
	$(THROUGHPUT_VERILATOR) --top-module rre_tb --Mdir $(THROUGHPUT_DIR)/obj_workload \
	    $(THROUGHPUT_RTL)/*.v $(RAM_MODELS) $(CELL_MODELS) tb/rre_tb_pkg.sv $(THROUGHPUT_PROBE) tests/throughput/window.sv tb/rre_tb.sv \
	    > $(THROUGHPUT_DIR)/build_workload.log 2>&1 || { grep -m 5 '%Error' $(THROUGHPUT_DIR)/build_workload.log; exit 1; }
	$(THROUGHPUT_VERILATOR) --top-module rre_paced_tb --Mdir $(THROUGHPUT_DIR)/obj_paced \
	    $(THROUGHPUT_RTL)/*.v $(RAM_MODELS) $(CELL_MODELS) tb/rre_tb_pkg.sv $(THROUGHPUT_PROBE) tests/throughput/paced_tb.sv \
	    > $(THROUGHPUT_DIR)/build_paced.log 2>&1 || { grep -m 5 '%Error' $(THROUGHPUT_DIR)/build_paced.log; exit 1; }

# runs
	@failed=0; start=$$(date +%s.%N); \
	for run in $(SEEDS) paced; do \
	    if [ $$run = paced ]; then \
	        log=$(THROUGHPUT_DIR)/paced.log; \
	        timeout 120 $(THROUGHPUT_DIR)/obj_paced/Vrre_paced_tb +verilator+seed+1 +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    else \
	        log=$(THROUGHPUT_DIR)/workload.seed$$run.log; \
	        timeout 120 $(THROUGHPUT_DIR)/obj_workload/Vrre_tb +verilator+seed+1 +test=workload +seed=$$run +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    fi; \
	    last=$$(grep -v -E '^- |^FIGURE |^PROBE |^\s*$$' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $$log; then \
	        echo "pass  $$run  $$(grep '^FIGURE ' $$log)"; \
	    else \
	        echo "FAIL  $$run: $$(grep -m 1 'BENCH FAIL' $$log || echo "$$last") ($$log)"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$failed failed, $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s for the runs of $(THROUGHPUT_DESIGN)"; \
	[ $$failed -eq 0 ]

# table
	@python3 tests/throughput/summary.py $(THROUGHPUT_LOGS) > $(THROUGHPUT_DIR)/summary.txt
	@cat $(THROUGHPUT_DIR)/summary.txt
