# ==========================================================================
# signoff.mk : sign-off runs and the continuous-integration set
# ==========================================================================

SIGNOFF_OUT := build/signoff

# Each sign-off run takes THREADS cores. From release 1.8 the bench takes
# about 3.5 GB to compile, and the fault check builds one bench a core, so
# fifteen at once ran out of the machine's 48 GB (run release_1_8).
SIGNOFF_RUN = $(SIGNOFF) run -j $(THREADS)

.PHONY: signoff-function-pair signoff-function-top signoff-early-pair signoff-early-top \
        signoff-pair signoff-top own-checks signoff-derivative signoff-early-derivative signoff ci

# --------------------------------------------------------------------------
# Function checks at each level
# --------------------------------------------------------------------------
# The pair is tested where it stands in the top's testbench, so both levels
# run the same bench and mutants are drawn in each level's own modules.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

signoff-function-pair:
	$(SIGNOFF_RUN) signoff/blw_pair.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/pair_function

signoff-function-top:
	$(SIGNOFF_RUN) signoff/$(TOP_CONFIG).toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/$(TOP_CONFIG)_function

# --------------------------------------------------------------------------
# Early checks of constraints
# --------------------------------------------------------------------------
# The pair is judged on its global placement; each top, which CI does not
# place, on its synthesized netlist (ARRANGEMENT=2x2 for the derivative).
signoff-early-pair: $(PAIR)/global/global.odb
	$(SIGNOFF_RUN) signoff/blw_pair.toml --early $(PAIR)/global/global.def --out $(SIGNOFF_OUT)/pair_early

signoff-early-top: $(TOP_SYNTH)/blw_top.v
	$(SIGNOFF_RUN) signoff/$(TOP_CONFIG).toml --early $(TOP_SYNTH)/blw_top.v --out $(SIGNOFF_OUT)/$(TOP_CONFIG)_early

signoff-early-derivative:
	$(MAKE) ARRANGEMENT=2x2 signoff-early-top

# --------------------------------------------------------------------------
# Whole runs
# --------------------------------------------------------------------------
# One whole run at a time: the pair first, since each top's levels check
# reads the pair's verdict, then blw_top and the derivative, each with its
# own checks. SIGNOFF_FLAGS passes --record or --release.
SIGNOFF_FLAGS ?=

signoff-pair: pair
	$(SIGNOFF_RUN) signoff/blw_pair.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/blw_pair

signoff-top: top
	$(SIGNOFF_RUN) signoff/$(TOP_CONFIG).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP_CONFIG)

# The project's own checks of what the command leaves to it, on each top:
# the four-state reset simulation on the hand-off netlists, the scan shift
# through every chain, the scan capture of the hand-off netlists and its
# two planted faults, flat timing across the levels in every mode, insertion
# and skew against their goals, the top's floorplan, its spare islands, the
# hand-off views against sign-off's figures and the top's pin order.
# Both tops also run the failing case of the spare check's numbering and
# the comparison of the project's SRAM model with the kit's. blw_top adds
# the checks of what both tops share or of its release: the reset
# simulation on the RTL, the partition's scan shift, utilization,
# floorplan and views, both abstracts and pin orders, the partition and
# blw_top against release 1.9's files (the abstracts and pin orders against
# release 1.8's), the bench with the aligner's
# checks bound, the partition's self-test started during the clear and
# cfg_rst_n against the tag register, each with its failing case.
own-checks: top
ifeq ($(ARRANGEMENT),row)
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
	$(MAKE) top-unchanged
	$(MAKE) top-unchanged-fails
	$(MAKE) pin-order-check
	$(MAKE) aligner-checks
	$(MAKE) spare-check-order-fails
	$(MAKE) sram-model
	$(MAKE) sram-model-fails
	$(MAKE) pair-mbist-check
	$(MAKE) pair-mbist-check-fails
	$(MAKE) tag-tear-check
	$(MAKE) tag-tear-check-fails
else
	$(MAKE) handoff
	$(MAKE) xprop NETLIST="$(HANDOFF)/blw_top.v $(HANDOFF)/blw_pair.v"
	$(MAKE) scan-sim LEVEL=top SCAN_STAGE=route
	$(MAKE) capture-sim
	$(MAKE) capture-sim-fails
	$(MAKE) flat-timing
	$(MAKE) clock-check
	$(MAKE) check-floorplan-top
	$(MAKE) check-floorplan-2x2-fails
	$(MAKE) spare-check-one SPARE_DB=$(TOP)/route/route.odb SPARE_LEVEL=top SPARE_LOG=top_route
	$(MAKE) handoff-check
	$(MAKE) pin-order-check
	$(MAKE) spare-check-order-fails
	$(MAKE) sram-model
	$(MAKE) sram-model-fails
endif

# The derivative is signed off and checked after blw_top, in a make of its
# own with ARRANGEMENT=2x2.
signoff-derivative:
	$(MAKE) ARRANGEMENT=2x2 signoff-top own-checks

signoff: signoff-pair signoff-top own-checks signoff-derivative

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------
ci: signoff-function-pair signoff-function-top model-check aligner-check aligner-proof gate-model \
    gate-model-fails sram-model sram-model-fails pair-table-check pair-table-check-fails \
    pair-mbist-check pair-mbist-check-fails tag-tear-check tag-tear-check-fails ci-place \
    spare-check-pair equiv-pair check-floorplan signoff-early-pair signoff-early-top \
    signoff-early-derivative ci-floorplan-2x2
	@echo "ci: every step passed"
