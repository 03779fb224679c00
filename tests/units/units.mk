# Unit benches of the descriptor store and the link lane's word buffer
.PHONY: unit-bench

# UNIT_RTL=folder runs them on a copy of rtl/ in place of rtl/, and
# UNIT_SEED picks the store's random mix and the word buffer's sequence.
UNIT_RTL ?= rtl
UNIT_SEED ?= 1
UNIT_BENCH_DIR := build/units/run_$(subst /,_,$(UNIT_RTL))
UNIT_RAMS := fakeram_256x128 fakeram7_256x34
UNIT_STORE_FILES := $(addprefix $(UNIT_RTL)/,rre_desc_store.v rre_desc_store_pair.v rre_sram_256x128.v rre_sram_256x34.v)

UNIT_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

unit-bench:
	rm -rf $(UNIT_BENCH_DIR)
	mkdir -p $(UNIT_BENCH_DIR)

# the bench's plain-write copies of the kit's SRAM models
	$(MAKE) --no-print-directory $(UNIT_RAMS:%=$(BENCH_DIR)/models/%.v)

# builds
	$(UNIT_VERILATOR) --top-module store_release_tb --Mdir $(UNIT_BENCH_DIR)/obj_store_release \
	    $(UNIT_STORE_FILES) $(UNIT_RAMS:%=$(BENCH_DIR)/models/%.v) tests/units/store_release_tb.sv \
	    > $(UNIT_BENCH_DIR)/build_store_release.log 2>&1 || { grep -m 5 '%Error' $(UNIT_BENCH_DIR)/build_store_release.log; exit 1; }
	$(UNIT_VERILATOR) --top-module link_words_tb --Mdir $(UNIT_BENCH_DIR)/obj_link_words \
	    $(UNIT_RTL)/rre_bank_words.v tests/units/link_words_tb.sv \
	    > $(UNIT_BENCH_DIR)/build_link_words.log 2>&1 || { grep -m 5 '%Error' $(UNIT_BENCH_DIR)/build_link_words.log; exit 1; }

# runs
	@failed=0; \
	for bench in store_release link_words; do \
	    log=$(UNIT_BENCH_DIR)/$$bench.log; \
	    timeout 120 $(UNIT_BENCH_DIR)/obj_$$bench/V$${bench}_tb +verilator+seed+1 +seed=$(UNIT_SEED) > $$log 2>&1; \
	    last=$$(grep -v -E '^- |^\s*$$' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $$log; then \
	        echo "pass  $$bench"; \
	    else \
	        echo "FAIL  $$bench: $$(grep -m 1 'BENCH FAIL' $$log || echo "$$last") ($$log)"; failed=$$((failed + 1)); \
	    fi; \
	    grep -E '^(parked|stream|mix|push|reads|words)[: ]' $$log | sed 's/^/      /'; \
	done; \
	[ $$failed -eq 0 ]
