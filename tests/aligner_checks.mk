# ==========================================================================
# aligner_checks.mk : aligner assertions on spoiled copies of the RTL
# ==========================================================================

ALIGNER_BAD := build/checks/aligner
ALIGNER_RUN := +test=resets +verilator+rand+reset+0 +period_ns=8

.PHONY: aligner-checks-fails

# $(1) is the case of tests/cases/aligner_$(1)_reset.patch and $(2) the
# message that the run must stop on. The copy holds its own design file,
# so bench.mk builds it from inside the copy exactly as the bench. The run
# starts from zeros, so the output and entry cases can only fail at the
# pair resets taken in mid-traffic.
define aligner_fault
@rm -rf $(ALIGNER_BAD)/$(1) && mkdir -p $(ALIGNER_BAD)/$(1)/designs $(ALIGNER_BAD)/$(1)/tests
@cp -r rtl model tb $(ALIGNER_BAD)/$(1)/
@cp designs/blw_pair.json $(ALIGNER_BAD)/$(1)/designs/
@cp tests/blw_aligner_checks.sv $(ALIGNER_BAD)/$(1)/tests/
@patch -s -p1 -d $(ALIGNER_BAD)/$(1) < tests/cases/aligner_$(1)_reset.patch
@$(MAKE) -s -C $(ALIGNER_BAD)/$(1) -f tb/bench.mk BENCH_DESIGN=designs/blw_pair.json BENCH_DIR=bench bench/obj/Vblw_tb \
    || { echo "aligner-checks-fails: the bench with case $(1) did not build"; exit 1; }
@cd $(ALIGNER_BAD)/$(1) && timeout 300 bench/obj/Vblw_tb $(ALIGNER_RUN) > resets.log 2>&1; \
    if grep -q "^BENCH PASS" resets.log && ! grep -qE "^BENCH FAIL|%Error" resets.log; then \
        echo "aligner-checks-fails: the run passed with case $(1)"; exit 1; fi
@grep -m 1 "Assertion failed.*$(2)" $(ALIGNER_BAD)/$(1)/resets.log \
    || { grep -m 5 -E "%Error|ERROR|BENCH" $(ALIGNER_BAD)/$(1)/resets.log; \
         echo "aligner-checks-fails: case $(1) failed for another reason"; exit 1; }
@echo "aligner-checks-fails: the run failed on case $(1), as it must"
endef

aligner-checks-fails: tests/blw_aligner_checks.sv
	$(call aligner_fault,counter,aligner: write_index is [0-9]* in reset)
	$(call aligner_fault,output,aligner: aligned is [0-9a-f]* in reset)
	$(call aligner_fault,entry,aligner: entry 13 is [0-9a-f]* in reset)

# --------------------------------------------------------------------------
# The checks on the design as it stands
# --------------------------------------------------------------------------
# Sign-off's design check takes a bind as the bench reaching inside the
# design, so the design files do not name the module. The bench is built
# here from a copy of the top's design file with the module added, and
# every run must pass.
ALIGNER_CHECKS := build/checks/aligner/bench
.PHONY: aligner-checks

$(ALIGNER_CHECKS)/design.json: designs/blw_top.json
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["files"].append("tests/blw_aligner_checks.sv"); json.dump(d, open(sys.argv[2], "w"), indent=2)' $< $@

aligner-checks: $(ALIGNER_CHECKS)/design.json tests/blw_aligner_checks.sv
	@$(MAKE) -s bench BENCH_DESIGN=$(ALIGNER_CHECKS)/design.json BENCH_DIR=$(ALIGNER_CHECKS)
	@if grep -l "aligner:" $(ALIGNER_CHECKS)/*.log; then echo "aligner-checks: FAIL"; exit 1; fi
	@echo "aligner-checks: PASS, every run of the bench with the aligner's checks bound"
