# ==========================================================================
# pair_mbist.mk : self-test starts during the partition's table clear
# ==========================================================================

PAIR_MBIST_BUILD := build/checks/pair_mbist
PAIR_MBIST_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/blw_pair.json"))["files"]))')
PAIR_MBIST_KIT   := $(CELL_MODELS) tb/blw_sram_faults_pkg.sv tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
PAIR_MBIST_SEEDS ?= 1 2

PAIR_MBIST_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
                        --x-initial unique --x-assign unique --top-module blw_pair_mbist_tb

.PHONY: pair-mbist-check pair-mbist-check-fails

# $(1) is the folder of the RTL and $(2) the build folder. A seed passes
# only when its log ends on BENCH PASS.
define pair_mbist_bench
mkdir -p $(2) \
    && $(PAIR_MBIST_VERILATOR) -I$(1) --Mdir $(2)/obj $(PAIR_MBIST_KIT) $(PAIR_MBIST_RTL:rtl/%=$(1)/%) \
       tests/pair_mbist/blw_pair_mbist_tb.sv > $(2)/build.log 2>&1 \
    || { grep -m 5 '%Error' $(2)/build.log; echo "pair-mbist: build failed"; exit 2; }; \
failed=0; \
for seed in $(PAIR_MBIST_SEEDS); do \
    timeout 120 $(2)/obj/Vblw_pair_mbist_tb +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 \
        > $(2)/seed$$seed.log 2>&1; status=$$?; \
    grep -h "^pair-mbist: start .*FAIL\|^pair-mbist: seed" $(2)/seed$$seed.log; \
    verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(2)/seed$$seed.log | tail -1); \
    if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error" $(2)/seed$$seed.log; then \
        grep -m 3 "ERROR\|%Error" $(2)/seed$$seed.log; echo "pair-mbist: seed $$seed ended $${verdict:-without a verdict}, status $$status"; \
        failed=1; \
    fi; \
done; \
[ $$failed -eq 0 ] && echo "pair-mbist: PASS" || echo "pair-mbist: FAIL"; \
exit $$failed
endef

pair-mbist-check:
	@rm -rf $(PAIR_MBIST_BUILD)/rtl
	@$(call pair_mbist_bench,rtl,$(PAIR_MBIST_BUILD)/rtl)

# The check must fail on the canceller whose clear held port B through a
# run started during the clear. Every run that fails must first show both
# copies failing at address 0 of element 1, and runs started at cycle 251
# or later, whose first write reaches port B after the clear, still pass.
PAIR_MBIST_BAD   := $(PAIR_MBIST_BUILD)/bad
PAIR_MBIST_CAUSE := first at cycle [0-9]*: sts_mbist_fail is 3 (address 0, background 0, element 1), expected 0

pair-mbist-check-fails:
	@rm -rf $(PAIR_MBIST_BAD) && mkdir -p $(PAIR_MBIST_BAD) && cp -r rtl $(PAIR_MBIST_BAD)/rtl
	@patch -s -p1 -d $(PAIR_MBIST_BAD) < tests/cases/pair_mbist_clear.patch
	@( $(call pair_mbist_bench,$(PAIR_MBIST_BAD)/rtl,$(PAIR_MBIST_BAD)/run) ) > $(PAIR_MBIST_BAD)/verdict.txt 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then \
	    echo "pair-mbist-check-fails: the check passed runs that lost their writes to the clear"; exit 1; \
	fi; \
	for seed in $(PAIR_MBIST_SEEDS); do \
	    log=$(PAIR_MBIST_BAD)/run/seed$$seed.log; \
	    if [ $$status -ne 1 ] || ! grep -q "^pair-mbist: start 0: FAIL" $$log \
	        || grep "^pair-mbist: start [0-9]*: FAIL" $$log | grep -vq "$(PAIR_MBIST_CAUSE)" \
	        || ! grep -q "^pair-mbist: start 251: .*: pass" $$log || ! grep -q "^pair-mbist: start 300: .*: pass" $$log; then \
	        cat $(PAIR_MBIST_BAD)/verdict.txt; echo "pair-mbist-check-fails: the check failed for another reason"; exit 1; \
	    fi; \
	    echo "pair-mbist-check-fails: seed $$seed, starts that failed:" \
	        $$(grep "^pair-mbist: start [0-9]*: FAIL" $$log | awk '{print $$3}' | tr -d : | sort -n | tr '\n' ' '); \
	done
	@grep -m 1 "^pair-mbist: start 0: FAIL" $(PAIR_MBIST_BAD)/run/seed1.log
	@echo "pair-mbist-check-fails: the check failed on the self-test's writes lost to the clear, as it must"
