# ==========================================================================
# eco.mk : release 1.3 metal-only ECO of the released top
# ==========================================================================

ECO         := build/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch) $(wildcard eco/tb.patch)
ECO_DESIGN  := designs/blw_top_eco.json

.PHONY: eco-sources bench-eco

# --------------------------------------------------------------------------
# Patched copy of the sources
# --------------------------------------------------------------------------
# Release 1.2's RTL, model and testbench stay as they are. The ECO's
# changes are patches, applied in order to a copy.
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/inputs: $(RTL) $(wildcard model/* tb/*) $(ECO_PATCHES) FORCE
	$(stamp)
$(ECO_SRC)/applied: $(ECO_SRC)/inputs
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb
	@cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; done
	@touch $@

$(addprefix $(ECO_SRC)/,$(RTL) $(wildcard model/* tb/*)): $(ECO_SRC)/applied ;

# The testbench on the patched copy: make bench-eco, or TEST=scan for one run
bench-eco: $(ECO_SRC)/applied
	@$(MAKE) -s bench BENCH_DESIGN=$(ECO_DESIGN) BENCH_DIR=build/tb_eco TEST="$(TEST)"

# --------------------------------------------------------------------------
# Function checks of the patched copy
# --------------------------------------------------------------------------
# The draw over all modules seldom falls on the changed flag, so a second
# configuration draws over the clock-stop controller and the top's own
# logic alone. MUTANT_SEED gives that draw another seed.
MUTANT_SEED ?=

.PHONY: signoff-function-eco signoff-mutants-eco-power

signoff-function-eco: $(ECO_SRC)/applied
	$(SIGNOFF) run signoff/blw_top_eco.toml --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/eco_function

signoff-mutants-eco-power: $(ECO_SRC)/applied
	$(SIGNOFF) run signoff/blw_top_eco_power.toml --only lock,design,bench,mutants $(if $(MUTANT_SEED),--seed $(MUTANT_SEED)) \
	    --out $(SIGNOFF_OUT)/eco_power$(MUTANT_SEED)

# --------------------------------------------------------------------------
# Start of the ECO: release 1.2 rebuilt
# --------------------------------------------------------------------------
# The rebuilt netlists, routed DEFs, GDS, LEF and the partition's Liberty
# views must equal those of release 1.2, built with the same tool
# versions, before the ECO starts. The list is written from the release
# run's build with
#   make release-checksums RELEASE_BUILD=<that run's flow folder>
RELEASE_SUMS  := eco/release_1_2.sha256
RELEASE_FILES := $(PAIR)/synth/blw_pair.v $(PAIR)/views/blw_pair.v $(PAIR)/route/route.def \
                 $(PAIR)/views/blw_pair.gds $(PAIR)/views/blw_pair.lef \
                 $(PAIR)/views/blw_pair_slow.lib $(PAIR)/views/blw_pair_typ.lib \
                 $(PAIR)/views/blw_pair_fast.lib $(TOP)/synth/blw_top.v $(TOP)/views/blw_top.v \
                 $(TOP)/route/route.def $(TOP)/gds/blw_top.gds $(TOP)/views/blw_top.lef
FLOW_VERSIONS  = $(SYNTH_VERSION) / $(PNR_VERSION)
RELEASE_BUILD ?= $(FLOW)
RELEASE_BAD   := $(ECO)/release_bad

.PHONY: release-checksums release-check release-check-fails

release-checksums:
	@FLOW_VERSIONS="$(FLOW_VERSIONS)" scripts/release_checksums.sh write $(RELEASE_SUMS) $(RELEASE_BUILD)

release-check: $(RELEASE_FILES)
	@FLOW_VERSIONS="$(FLOW_VERSIONS)" scripts/release_checksums.sh check $(RELEASE_SUMS) $(FLOW)

# The check must fail on a build in which one file differs: the
# partition's slow Liberty view with one more comment line.
release-check-fails: $(RELEASE_FILES)
	@rm -rf $(RELEASE_BAD) && mkdir -p $(RELEASE_BAD)
	@for file in $(RELEASE_FILES); do \
	    mkdir -p $(RELEASE_BAD)/$$(dirname $${file#$(FLOW)/}); \
	    ln -s $(CURDIR)/$$file $(RELEASE_BAD)/$${file#$(FLOW)/}; done
	@rm $(RELEASE_BAD)/pair/views/blw_pair_slow.lib
	@{ cat $(PAIR)/views/blw_pair_slow.lib; echo "/* changed */"; } > $(RELEASE_BAD)/pair/views/blw_pair_slow.lib
	@if FLOW_VERSIONS="$(FLOW_VERSIONS)" scripts/release_checksums.sh check $(RELEASE_SUMS) $(RELEASE_BAD); then \
	    echo "release-check-fails: the check passed a changed Liberty view"; exit 1; \
	else echo "release-check-fails: the check failed on a changed Liberty view, as it must"; fi

$(ECO)/release.ok: $(RELEASE_FILES) $(RELEASE_SUMS) scripts/release_checksums.sh
	@mkdir -p $(@D)
	@FLOW_VERSIONS="$(FLOW_VERSIONS)" scripts/release_checksums.sh check $(RELEASE_SUMS) $(FLOW)
	@touch $@
