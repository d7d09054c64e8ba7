# ==========================================================================
# signoff.mk : sign-off runs and the continuous-integration set
# ==========================================================================

SIGNOFF_OUT := build/signoff

.PHONY: signoff-function-pair signoff-function-top signoff-function-eco signoff-bench-eco \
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

# The patched copy of release 1.3, with the scan-mode run that loads the
# table and compares samples after the clear
signoff-function-eco: eco-sources
	$(SIGNOFF) run signoff/blw_top_eco.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/eco_function

# CI runs the patched copy's testbench alone, to stay near 20 minutes: its
# coverage and mutants run in the whole sign-off of blw_top_eco.
signoff-bench-eco: eco-sources
	$(SIGNOFF) run signoff/blw_top_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench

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
# reads the pair's verdict, then release 1.2's top as rebuilt, and the
# ECO'd top once the rebuild has been checked against release 1.2's
# checksums. SIGNOFF_FLAGS passes --record or --release to the three runs.
SIGNOFF_FLAGS ?=

signoff-pair: pair
	$(SIGNOFF) run signoff/blw_pair.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/blw_pair

signoff-top: top
	$(SIGNOFF) run signoff/blw_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/blw_top

signoff-eco: release-check eco
	$(SIGNOFF) run signoff/blw_top_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/blw_top_eco

# The project's own checks of what the command leaves to it, on the ECO'd
# top of release 1.3: the four-state reset simulation on the patched RTL
# and the hand-off netlists, the scan shift through every chain, flat
# timing across the levels, insertion and skew, utilization, the
# floorplans and the die's aspect, the spare islands with the used spares,
# the partition's views against the partition, the hand-off views against
# sign-off's figures, the top's abstract and pin order against release
# 1.2's, the pin order against release 1.1's, the mask list, the new
# paths' timing, and the mutants drawn over the clock-stop controller.
own-checks: eco
	$(MAKE) handoff
	$(MAKE) eco-xprop
	$(MAKE) scan-sim LEVEL=pair SCAN_STAGE=route
	$(MAKE) eco-scan-sim
	$(MAKE) flat-timing
	$(MAKE) clock-check
	$(MAKE) utilization
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-top
	$(MAKE) spare-check
	$(MAKE) view-check
	$(MAKE) handoff-check
	$(MAKE) handoff-unchanged
	$(MAKE) pin-order-check
	$(MAKE) mask-list
	$(MAKE) eco-paths
	$(MAKE) signoff-mutants-eco-power

signoff: signoff-pair signoff-top signoff-eco own-checks

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------
ci: signoff-function-pair signoff-function-top signoff-bench-eco model-check ci-place \
    spare-check-pair equiv-pair check-floorplan signoff-early-pair signoff-early-top
	@echo "ci: every step passed"
