# ==========================================================================
# capture.mk : scan capture simulation of the hand-off netlists
# ==========================================================================

CAPTURE_DIR      := $(CHECK_BUILD)/capture
CAPTURE_PATTERNS ?= 32
CAPTURE_TIMEOUT  ?= 300

# The inputs are named by their absolute paths, which match no rule of the
# flow, so make takes them as they stand and never starts a synthesis or
# layout stage for this check. A missing one stops it.
CAPTURE_TEST     := $(abspath $(HANDOFF)/blw_top.v $(HANDOFF)/blw_pair.v)
CAPTURE_SYNTH    := $(abspath $(TOP_SYNTH)/blw_top.v $(PAIR)/synth/blw_pair.v)
CAPTURE_STITCH   := $(CAPTURE_DIR)/stitch/blw_top.v $(CAPTURE_DIR)/stitch/blw_pair.v
CAPTURE_LIBRARY  := $(addprefix --library ,$(SCAN_LIBRARY))
CAPTURE_PLAN     := $(CAPTURE_DIR)/plan
CAPTURE_RESULT   := $(CAPTURE_DIR)/reference/reference.txt
CAPTURE_BAD      := $(CAPTURE_DIR)/bad
CAPTURE_INPUTS   := $(CAPTURE_STITCH) $(CAPTURE_SYNTH) $(CAPTURE_TEST) $(SCAN_MODELS)

.PHONY: capture-sim capture-sim-fails

# --------------------------------------------------------------------------
# Chain order
# --------------------------------------------------------------------------
# The stitched checkpoints give the chain order, so a fault in the chains
# of the netlist under test shows as wrong captures.
$(CAPTURE_DIR)/stitch/blw_top.v: $(abspath $(TOP))/stitch/stitch.odb tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	@CHECK_DB=$< CHECK_NETLIST=$@ $(PNR_RUN) tests/scan/write_netlist.tcl > $(@D)/blw_top.log 2>&1 \
	    || { tail -20 $(@D)/blw_top.log; exit 1; }

$(CAPTURE_DIR)/stitch/blw_pair.v: $(abspath $(PAIR))/stitch/stitch.odb tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	@CHECK_DB=$< CHECK_NETLIST=$@ $(PNR_RUN) tests/scan/write_netlist.tcl > $(@D)/blw_pair.log 2>&1 \
	    || { tail -20 $(@D)/blw_pair.log; exit 1; }

# --------------------------------------------------------------------------
# Plan and reference
# --------------------------------------------------------------------------
# The reference is the synthesized netlists with the cell models made from
# Liberty, whose state is a variable that the testbench can write. The
# kit's models keep it in a primitive, which no testbench can load.
define capture_reference
@rm -rf $(CAPTURE_PLAN) $(CAPTURE_DIR)/reference && mkdir -p $(CAPTURE_PLAN) $(CAPTURE_DIR)/reference
@python3 tests/capture/capture_plan.py $(addprefix --stitch ,$(CAPTURE_STITCH)) \
    $(addprefix --synth ,$(CAPTURE_SYNTH)) $(CAPTURE_LIBRARY) --patterns $(CAPTURE_PATTERNS) \
    --seed $(SEED) --out $(CAPTURE_PLAN) > $(CAPTURE_PLAN)/plan.log \
    || { cat $(CAPTURE_PLAN)/plan.log; exit 1; }
@cat $(CAPTURE_PLAN)/plan.log
@printf '%s\n' $(SCAN_LIBRARY) $(CAPTURE_SYNTH) tests/capture/blw_capture_reference_tb.sv \
    > $(CAPTURE_DIR)/reference/files.f
@timeout $(CAPTURE_TIMEOUT) $(call four_state_sim,$(CAPTURE_DIR)/reference/files.f,blw_capture_reference_tb,$(CAPTURE_DIR)/reference/log.txt,$(CAPTURE_PLAN),,+capture_plan=$(CAPTURE_PLAN) +capture_out=$(CAPTURE_RESULT)) \
    && grep -q "^capture: reference of" $(CAPTURE_DIR)/reference/log.txt \
    || { tail -20 $(CAPTURE_DIR)/reference/log.txt; echo "capture: FAIL, the reference did not run"; exit 1; }
endef

# --------------------------------------------------------------------------
# Run on netlists
# --------------------------------------------------------------------------
# $(1) is the run's folder, $(2) the netlists under test and $(3) a list of
# the failures expected, if any. Each simulation is stopped after
# CAPTURE_TIMEOUT seconds. The judge runs even when the simulation fails,
# and the run passes only if the simulation ended well and the judge's
# last line is its PASS line.
capture_run = mkdir -p $(1) \
    && printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(2) tests/capture/blw_capture_tb.sv > $(1)/files.f \
    && { timeout $(CAPTURE_TIMEOUT) $(call four_state_sim,$(1)/files.f,blw_capture_tb,$(1)/log.txt,$(CAPTURE_PLAN),,+capture_plan=$(CAPTURE_PLAN) +capture_out=$(1)/unload.txt); \
         simulation=$$?; \
         python3 tests/capture/capture_judge.py --plan $(CAPTURE_PLAN)/plan.json --reference $(CAPTURE_RESULT) \
             --unload $(1)/unload.txt --log $(1)/log.txt $(addprefix --netlist ,$(2)) $(CAPTURE_LIBRARY) \
             --report $(1)/report.txt $(if $(3),--expect $(3)) > $(1)/judge.log 2>&1; \
         test $$simulation -eq 0 && tail -1 $(1)/judge.log | grep -q "^capture: PASS"; }

capture-sim: $(CAPTURE_INPUTS)
	$(capture_reference)
	@rm -rf $(CAPTURE_DIR)/good
	@if $(call capture_run,$(CAPTURE_DIR)/good,$(CAPTURE_TEST)); then \
	    cat $(CAPTURE_DIR)/good/judge.log; \
	else \
	    cat $(CAPTURE_DIR)/good/judge.log 2>/dev/null; \
	    echo "capture: FAIL on the hand-off netlists, see $(CAPTURE_DIR)/good"; exit 1; \
	fi

# --------------------------------------------------------------------------
# The check on spoiled netlists
# --------------------------------------------------------------------------
# $(1) is the fault of tests/capture/capture_fault.py and $(2) the level
# whose hand-off netlist it spoils. Every bit that the fault script names
# must fail, on its chain, bit and register.
define capture_fault
@rm -rf $(CAPTURE_BAD)/$(1) && mkdir -p $(CAPTURE_BAD)/$(1)
@python3 tests/capture/capture_fault.py $(1) --plan $(CAPTURE_PLAN)/plan.json --reference $(CAPTURE_RESULT) \
    $(addprefix --synth ,$(CAPTURE_SYNTH)) $(CAPTURE_LIBRARY) --netlist $(abspath $(HANDOFF))/blw_$(2).v \
    --output $(CAPTURE_BAD)/$(1)/blw_$(2).v --expected $(CAPTURE_BAD)/$(1)/expected.txt
@if $(call capture_run,$(CAPTURE_BAD)/$(1),$(patsubst $(abspath $(HANDOFF))/blw_$(2).v,$(CAPTURE_BAD)/$(1)/blw_$(2).v,$(CAPTURE_TEST)),$(CAPTURE_BAD)/$(1)/expected.txt); then \
    echo "capture-sim-fails: the check passed a netlist with fault $(1)"; exit 1; \
fi
@count=$$(wc -l < $(CAPTURE_BAD)/$(1)/expected.txt); \
if grep -q "^capture: $$count of the $$count failures expected of the fault seen" $(CAPTURE_BAD)/$(1)/judge.log; then \
    grep -E "^capture: (FAIL chain|[0-9]+ of the)" $(CAPTURE_BAD)/$(1)/judge.log | head -4; \
else \
    grep "^capture:" $(CAPTURE_BAD)/$(1)/judge.log | tail -12; \
    echo "capture-sim-fails: fault $(1) failed for another reason"; exit 1; \
fi
@echo "capture-sim-fails: the check failed on fault $(1), as it must"
endef

capture-sim-fails: $(CAPTURE_INPUTS)
	$(capture_reference)
	$(call capture_fault,swap,top)
	$(call capture_fault,clock,pair)
