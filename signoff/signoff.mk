# ==========================================================================
# signoff.mk : sign-off runs and the continuous-integration set
# ==========================================================================

SIGNOFF_OUT := build/signoff

.PHONY: signoff-function-pair signoff-function-top signoff-function-eco \
        signoff-early-pair signoff-early-top signoff-pair signoff-top signoff-eco \
        own-checks signoff ci

# --------------------------------------------------------------------------
# Function checks at each level
# --------------------------------------------------------------------------
# The pair is tested where it stands in the top's testbench, so both levels
# run the same bench and mutants are drawn in each level's own modules.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

signoff-function-pair:
	$(SIGNOFF) run signoff/blw_pair.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/pair_function

signoff-function-top:
	$(SIGNOFF) run signoff/blw_top.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/top_function

# The ECO's patched copy of the sources: its bench, and mutants drawn over
# the changed register bank and the top's own logic alone. The draw over
# every module runs in the ECO's whole sign-off.
signoff-function-eco: eco-sources
	$(SIGNOFF) run signoff/blw_top_eco_bank.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/eco_bank

# --------------------------------------------------------------------------
# Early checks of constraints
# --------------------------------------------------------------------------
# The pair is judged on its global placement; the top, which CI does not
# place, on its synthesized netlist.
signoff-early-pair: $(PAIR)/global/global.odb
	$(SIGNOFF) run signoff/blw_pair.toml --early $(PAIR)/global/global.def --out $(SIGNOFF_OUT)/pair_early

signoff-early-top: $(TOP)/synth/blw_top.v
	$(SIGNOFF) run signoff/blw_top.toml --early $(TOP)/synth/blw_top.v --out $(SIGNOFF_OUT)/top_early

# --------------------------------------------------------------------------
# Whole runs
# --------------------------------------------------------------------------
# One whole run at a time: the pair first, since the top's levels check
# reads the pair's verdict, then the released top, and the ECO'd top once
# the rebuilt release has been checked against the release's checksums.
# SIGNOFF_FLAGS passes --record or --release to the three runs.
SIGNOFF_FLAGS ?=

signoff-pair: pair
	$(SIGNOFF) run signoff/blw_pair.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/blw_pair

signoff-top: top
	$(SIGNOFF) run signoff/blw_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/blw_top

signoff-eco: release-check eco
	$(SIGNOFF) run signoff/blw_top_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/blw_top_eco

# The project's own checks of what the command leaves to it, on the ECO'd
# top of release 1.1: the four-state reset simulation, the scan shift
# through every chain, flat timing across the levels, insertion and skew,
# utilization, the floorplan and the die's aspect, the partition's views
# against the partition, and the hand-off views, which they build, against
# sign-off's figures and against release 1.0's abstract and pin order.
own-checks: eco
	$(MAKE) eco-xprop
	$(MAKE) scan-sim LEVEL=pair
	$(MAKE) eco-scan-sim
	$(MAKE) flat-timing
	$(MAKE) clock-check
	$(MAKE) utilization
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-top
	$(MAKE) view-check
	$(MAKE) handoff-check
	$(MAKE) handoff-unchanged

signoff: signoff-pair signoff-top signoff-eco own-checks

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------
ci: signoff-function-pair signoff-function-top signoff-function-eco ci-place \
    equiv-pair check-floorplan signoff-early-pair signoff-early-top
	@echo "ci: every step passed"
