# Directed pacing runs at the ports of rre
.PHONY: directed-bench directed-bench-4

# make directed-bench DIRECTED_BANKS=4 builds the four-bank variant in a folder of its own.
DIRECTED_BANKS ?= 8
DIRECTED_VARIANT := $(if $(filter-out 8,$(DIRECTED_BANKS)),_banks$(DIRECTED_BANKS))
DIRECTED_DIR := build/directed$(DIRECTED_VARIANT)
DIRECTED_RUNS := line_rate far_list timer_stopped timer_period starvation \
    train_cnp train_context_write train_burst train_port enq_queue \
    train_busy_bank train_written_time train_pair credit_stall \
    due_wait_write due_wait_cnp busy_bank_change

# The C++ is compiled without optimization, which keeps the build to about a minute.
DIRECTED_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

directed-bench:
	rm -rf $(DIRECTED_DIR)
	mkdir -p $(DIRECTED_DIR)

# the bench's plain-write copies of the kit's SRAM models
	$(MAKE) --no-print-directory $(RAM_MODELS)

# build
	$(DIRECTED_VERILATOR) --top-module rre_directed_tb -GBANKS=$(DIRECTED_BANKS) --Mdir $(DIRECTED_DIR)/obj \
	    $(RTL) $(RAM_MODELS) $(CELL_MODELS) tb/rre_tb_pkg.sv tests/directed/rre_directed_tb.sv \
	    > $(DIRECTED_DIR)/build.log 2>&1 || { grep -m 5 '%Error' $(DIRECTED_DIR)/build.log; exit 1; }

# runs
# A failing run that signoff/pending lists as directed_NAME (directed_banks4_NAME at four
# banks) is reported and not counted.
	@failed=0; start=$$(date +%s.%N); \
	for run in $(DIRECTED_RUNS); do \
	    log=$(DIRECTED_DIR)/$$run.log; \
	    timeout 60 $(DIRECTED_DIR)/obj/Vrre_directed_tb +verilator+seed+1 +test=$$run +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    last=$$(grep -v -E '^- |^FIGURE |^\s*$$' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $$log; then \
	        echo "pass  $$run"; \
	    elif grep -q -E "^directed$(DIRECTED_VARIANT)_$$run[[:space:]]" signoff/pending; then \
	        echo "MISS  $$run: $$(grep -m 1 'BENCH FAIL' $$log || echo "$$last") (listed in signoff/pending)"; \
	    else \
	        echo "FAIL  $$run: $$(grep -m 1 'BENCH FAIL' $$log || echo "$$last") ($$log)"; failed=$$((failed + 1)); \
	    fi; \
	    grep '^FIGURE ' $$log | sed 's/^/      /'; \
	done; \
	echo "$$failed failed, $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s for all runs"; \
	[ $$failed -eq 0 ]

directed-bench-4:
	$(MAKE) --no-print-directory directed-bench DIRECTED_BANKS=4
