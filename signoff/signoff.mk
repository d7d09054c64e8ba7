# ==========================================================================
# signoff.mk : sign-off runs and the continuous-integration set
# ==========================================================================

SIGNOFF_OUT := build/signoff

.PHONY: signoff-function-pair signoff-function-top signoff-early-pair signoff-early-top \
        signoff-pair signoff-top own-checks signoff ci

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

# --------------------------------------------------------------------------
# Early checks of constraints
# --------------------------------------------------------------------------
# The pair is judged on its global placement; the top, which CI does not
# place, on its synthesized netlist.
signoff-early-pair: $(PAIR)/global/global.odb
	$(SIGNOFF) run signoff/blw_pair.toml --early $(PAIR)/global/global.def --out $(SIGNOFF_OUT)/pair_early

signoff-early-top: $(TOP_SYNTH)/blw_top.v
	$(SIGNOFF) run signoff/blw_top.toml --early $(TOP_SYNTH)/blw_top.v --out $(SIGNOFF_OUT)/top_early

# --------------------------------------------------------------------------
# Whole runs
# --------------------------------------------------------------------------
# One whole run at a time: the pair first, since the top's levels check
# reads the pair's verdict. SIGNOFF_FLAGS passes --record or --release.
SIGNOFF_FLAGS ?=

signoff-pair: pair
	$(SIGNOFF) run signoff/blw_pair.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/blw_pair

signoff-top: top
	$(SIGNOFF) run signoff/blw_top.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/blw_top

# The project's own checks of what the command leaves to it: the
# four-state reset simulation on the RTL and the hand-off netlists, the
# scan shift through every chain at both levels, the scan capture of the
# hand-off netlists and its two planted faults, flat timing across the
# levels, insertion and skew, utilization, the floorplans and the die's
# aspect, the spare islands, the partition's views against the partition,
# the hand-off views against sign-off's figures, both abstracts and pin
# orders against release 1.5's, the partition against release 1.5's, the
# pin order against release 1.1's, and the bench with the aligner's checks
# bound.
own-checks: top
	$(MAKE) handoff
	$(MAKE) xprop
	$(MAKE) xprop NETLIST="$(HANDOFF)/blw_top.v $(HANDOFF)/blw_pair.v"
	$(MAKE) scan-sim LEVEL=pair SCAN_STAGE=route
	$(MAKE) scan-sim LEVEL=top SCAN_STAGE=route
	$(MAKE) capture-sim
	$(MAKE) capture-sim-fails
	$(MAKE) flat-timing
	$(MAKE) clock-check
	$(MAKE) utilization
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-top
	$(MAKE) spare-check
	$(MAKE) view-check
	$(MAKE) handoff-check
	$(MAKE) handoff-unchanged
	$(MAKE) partition-unchanged
	$(MAKE) pin-order-check
	$(MAKE) aligner-checks

signoff: signoff-pair signoff-top own-checks

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------
ci: signoff-function-pair signoff-function-top model-check aligner-check aligner-proof gate-model \
    gate-model-fails pair-table-check pair-table-check-fails ci-place spare-check-pair equiv-pair \
    check-floorplan signoff-early-pair signoff-early-top
	@echo "ci: every step passed"
