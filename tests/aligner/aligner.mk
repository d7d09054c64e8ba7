# ==========================================================================
# aligner.mk : proof and bench of the circular aligner
# ==========================================================================

ALIGNER_BUILD        := build/aligner
ALIGNER_PROOF_DEPTHS ?= 28 16
ALIGNER_BENCH_DEPTHS ?= 28 16
ALIGNER_SEEDS        ?= 1 2 3 4
ALIGNER_SAT_LIMIT    ?= 900
ALIGNER_PROOF_LIMIT  ?= 3600
ALIGNER_FAULTS       := wrap_short wrap_long gate_closed

ALIGNER_CELLS        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ALIGNER_BENCH_FILES  := $(ALIGNER_CELLS)/sg13g2_udp.v $(ALIGNER_CELLS)/sg13g2_stdcell.v \
                        rtl/blw_clock_gate.sv
ALIGNER_TESTS        := tests/aligner/blw_aligner_shift.sv tests/aligner/blw_aligner_tb.sv

ALIGNER_VERILATOR    := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint \
                        -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= \
                        --x-initial unique --x-assign unique --top-module blw_aligner_tb

.PHONY: aligner-proof aligner-proof-fails aligner-check aligner-check-fails

# --------------------------------------------------------------------------
# Proof
# --------------------------------------------------------------------------
# $(1) is the aligner's file, $(2) the depth and $(3) the folder. A run
# passes only on exit 0 with its closing PASS line, so a missing tool, a
# crash, a time-out and an undecided bit all fail.
define aligner_proof
mkdir -p $(3) && start=$$(date +%s) \
    && ALIGNER_DEPTH=$(2) ALIGNER_RTL=$(1) ALIGNER_PROOF_DIR=$(3) ALIGNER_SAT_LIMIT=$(ALIGNER_SAT_LIMIT) \
       timeout $(ALIGNER_PROOF_LIMIT) yosys -q -l $(3)/log.txt -c tests/aligner/blw_aligner_proof.tcl \
       > $(3)/stdout.txt 2>&1 \
    && grep -q "^aligner-proof: PASS at depth $(2)$$" $(3)/stdout.txt \
    && echo "aligner-proof: PASS at depth $(2) in $$(( $$(date +%s) - start )) s"
endef

aligner-proof:
	@failed=0; \
	for depth in $(ALIGNER_PROOF_DEPTHS); do \
	    folder=$(ALIGNER_BUILD)/proof_$$depth; \
	    if ! { $(call aligner_proof,rtl/blw_aligner.sv,$$depth,$$folder); }; then \
	        grep -h -E "ERROR|aligner-proof" $$folder/stdout.txt $$folder/log.txt 2>/dev/null | sort -u | head -5; \
	        echo "aligner-proof: FAIL at depth $$depth, see $$folder"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# The proof must fail on a copy with the counter wrapping modulo DEPTH - 2.
aligner-proof-fails:
	@rm -rf $(ALIGNER_BUILD)/proof_bad && mkdir -p $(ALIGNER_BUILD)/proof_bad && cp -r rtl $(ALIGNER_BUILD)/proof_bad/rtl
	@patch -s -p1 -d $(ALIGNER_BUILD)/proof_bad < tests/aligner/wrap_short.patch
	@if { $(call aligner_proof,$(ALIGNER_BUILD)/proof_bad/rtl/blw_aligner.sv,16,$(ALIGNER_BUILD)/proof_bad/run); }; then \
	    echo "aligner-proof-fails: the proof passed a counter that wraps modulo DEPTH - 2"; exit 1; \
	fi
	@grep -q "^aligner-proof: base case holds at depth 16" $(ALIGNER_BUILD)/proof_bad/run/stdout.txt \
	    && grep "induction step not proved" $(ALIGNER_BUILD)/proof_bad/run/stdout.txt \
	    || { tail -5 $(ALIGNER_BUILD)/proof_bad/run/stdout.txt; echo "aligner-proof-fails: the proof failed for another reason"; exit 1; }
	@echo "aligner-proof-fails: the proof failed on the wrong wrap, as it must"

# --------------------------------------------------------------------------
# Bench
# --------------------------------------------------------------------------
# $(1) is the aligner's file and $(2) the folder. Each depth is built once
# and run with every seed twice: with rst_n high from time 0, and low from
# time 0 without a falling edge. Only a PASS line counts.
define aligner_bench
failed=0; \
for depth in $(ALIGNER_BENCH_DEPTHS); do \
    mkdir -p $(2)/$$depth; \
    $(ALIGNER_VERILATOR) -GDEPTH=$$depth --Mdir $(2)/$$depth/obj $(ALIGNER_BENCH_FILES) $(1) $(ALIGNER_TESTS) \
        > $(2)/$$depth/build.log 2>&1 \
        || { grep -m 5 '%Error' $(2)/$$depth/build.log; echo "aligner-check: build of depth $$depth failed"; exit 2; }; \
    for seed in $(ALIGNER_SEEDS); do \
        for start in high low; do \
            log=$(2)/$$depth/seed$${seed}_$$start.log; \
            timeout 60 $(2)/$$depth/obj/Vblw_aligner_tb +verilator+seed+$$seed +verilator+rand+reset+2 +seed=$$seed \
                $$([ $$start = low ] && echo +start_in_reset) > $$log 2>&1; \
            verdict=$$(grep -E '^aligner-tb: (PASS|FAIL)' $$log | tail -1); \
            echo "$${verdict:-aligner-tb: FAIL depth $$depth seed $$seed: no verdict}, rst_n $$start from time 0"; \
            case "$$verdict" in "aligner-tb: PASS"*) ;; *) failed=1 ;; esac; \
        done; \
    done; \
done; \
[ $$failed -eq 0 ] && echo "aligner-check: PASS" || echo "aligner-check: FAIL"; \
exit $$failed
endef

aligner-check:
	@rm -rf $(ALIGNER_BUILD)/bench
	@$(call aligner_bench,rtl/blw_aligner.sv,$(ALIGNER_BUILD)/bench)

# Each fault is applied to a copy of the RTL. The bench must build and then
# fail on mismatches, or the target fails.
aligner-check-fails:
	@for fault in $(ALIGNER_FAULTS); do \
	    folder=$(ALIGNER_BUILD)/bench_bad/$$fault; \
	    rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/rtl \
	        && patch -s -p1 -d $$folder < tests/aligner/$$fault.patch || exit 1; \
	    ( $(call aligner_bench,$$folder/rtl/blw_aligner.sv,$$folder) ) > $$folder/verdicts.txt 2>&1; status=$$?; \
	    if [ $$status -eq 0 ]; then \
	        echo "aligner-check-fails: the bench passed fault $$fault"; exit 1; \
	    elif [ $$status -ne 1 ] || grep -q 'no verdict' $$folder/verdicts.txt \
	         || ! grep -q 'mismatches' $$folder/verdicts.txt; then \
	        cat $$folder/verdicts.txt; echo "aligner-check-fails: fault $$fault failed for another reason"; exit 1; \
	    fi; \
	    echo "aligner-check-fails: fault $$fault fails $$(grep -c '^aligner-tb: FAIL' $$folder/verdicts.txt) of $$(grep -c '^aligner-tb' $$folder/verdicts.txt) runs, as it must"; \
	done
