# ==========================================================================
# pair_table.mk : back-to-back table requests at the partition's pins
# ==========================================================================

PAIR_TABLE_BUILD := build/checks/pair_table
PAIR_TABLE_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/blw_pair.json"))["files"]))')
PAIR_TABLE_KIT   := $(CELL_MODELS) $(SRAM_MODELS)
PAIR_TABLE_SEEDS ?= 1 2

PAIR_TABLE_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                        -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique \
                        --x-assign unique --top-module blw_pair_table_tb

.PHONY: pair-table-check pair-table-check-fails

# $(1) is the folder of the RTL and $(2) the build folder. Only a PASS
# line of every seed passes.
define pair_table_bench
mkdir -p $(2) \
    && $(PAIR_TABLE_VERILATOR) -I$(1) --Mdir $(2)/obj $(PAIR_TABLE_KIT) $(PAIR_TABLE_RTL:rtl/%=$(1)/%) \
       tests/pair_table/blw_pair_table_tb.sv > $(2)/build.log 2>&1 \
    || { grep -m 5 '%Error' $(2)/build.log; echo "pair-table: build failed"; exit 2; }; \
failed=0; \
for seed in $(PAIR_TABLE_SEEDS); do \
    timeout 120 $(2)/obj/Vblw_pair_table_tb +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 \
        > $(2)/seed$$seed.log 2>&1; \
    grep -h "^pair-table: [0-9]" $(2)/seed$$seed.log; \
    grep -q "^pair-table: PASS" $(2)/seed$$seed.log || { grep -m 3 "ERROR" $(2)/seed$$seed.log; failed=1; }; \
done; \
[ $$failed -eq 0 ] && echo "pair-table: PASS" || echo "pair-table: FAIL"; \
exit $$failed
endef

pair-table-check:
	@rm -rf $(PAIR_TABLE_BUILD)/rtl
	@$(call pair_table_bench,rtl,$(PAIR_TABLE_BUILD)/rtl)

# The check must fail on a copy of the RTL whose table reads never take a
# word caught at stage A.
pair-table-check-fails:
	@rm -rf $(PAIR_TABLE_BUILD)/bad && mkdir -p $(PAIR_TABLE_BUILD)/bad && cp -r rtl $(PAIR_TABLE_BUILD)/bad/rtl
	@patch -s -p1 -d $(PAIR_TABLE_BUILD)/bad < tests/cases/pair_table_stage_a.patch
	@( $(call pair_table_bench,$(PAIR_TABLE_BUILD)/bad/rtl,$(PAIR_TABLE_BUILD)/bad/run) ) \
	    > $(PAIR_TABLE_BUILD)/bad/verdict.txt 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
	    echo "pair-table-check-fails: the check passed reads that miss the caught word"; exit 1; \
	elif [ $$status -ne 1 ] || ! grep -q "tbl_rdata is" $(PAIR_TABLE_BUILD)/bad/verdict.txt; then \
	    cat $(PAIR_TABLE_BUILD)/bad/verdict.txt; echo "pair-table-check-fails: the check failed for another reason"; exit 1; \
	fi
	@grep -m 2 "tbl_rdata is" $(PAIR_TABLE_BUILD)/bad/verdict.txt
	@echo "pair-table-check-fails: the check failed on the missed forward, as it must"
