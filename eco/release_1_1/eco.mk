# ==========================================================================
# eco.mk : release 1.1 functional ECO on the routed top of release 1.0
# ==========================================================================

ECO         := build/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch) $(wildcard eco/tb.patch)
ECO_DESIGN  := designs/blw_top_eco.json

.PHONY: eco-sources

# --------------------------------------------------------------------------
# Patched copy of the sources
# --------------------------------------------------------------------------
# The released RTL, model and bench stay as they are. The ECO's changes
# are patches, applied in order to a copy.
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/inputs: $(RTL) $(wildcard model/* tb/*) $(ECO_PATCHES) FORCE
	$(stamp)
$(ECO_SRC)/applied: $(ECO_SRC)/inputs
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb
	@cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; done
	@touch $@

# Files of the copy, so that a bench or synthesis of the ECO renews it
$(addprefix $(ECO_SRC)/,$(RTL) $(wildcard model/* tb/*)): $(ECO_SRC)/applied ;

# --------------------------------------------------------------------------
# Start of the ECO: the rebuilt release
# --------------------------------------------------------------------------
# The rebuilt netlists, routed DEFs and GDS of both levels must equal
# those of release 1.0, and the tools must be the same versions, so that
# the ECO starts from the released layout. The list is written once, from
# the release run's build, with
#   make release-checksums RELEASE_BUILD=<that run's flow folder>
RELEASE_SUMS   := eco/release_1_0.sha256
RELEASE_FILES  := $(PAIR)/synth/blw_pair.v $(PAIR)/views/blw_pair.v $(PAIR)/route/route.def \
                  $(PAIR)/views/blw_pair.gds $(TOP)/synth/blw_top.v $(TOP)/views/blw_top.v \
                  $(TOP)/route/route.def $(TOP)/gds/blw_top.gds
FLOW_VERSIONS   = $(SYNTH_VERSION) / $(PNR_VERSION)
RELEASE_BUILD  ?= $(FLOW)
RELEASE_BAD    := $(ECO)/release_bad

.PHONY: release-checksums release-check release-check-fails

release-checksums:
	@FLOW_VERSIONS="$(FLOW_VERSIONS)" scripts/release_checksums.sh write $(RELEASE_SUMS) $(RELEASE_BUILD)

release-check: $(RELEASE_FILES)
	@FLOW_VERSIONS="$(FLOW_VERSIONS)" scripts/release_checksums.sh check $(RELEASE_SUMS) $(FLOW)

# The check must fail on a build in which one file differs: the routed
# top's DEF with one more comment line.
release-check-fails: $(RELEASE_FILES)
	@rm -rf $(RELEASE_BAD) && mkdir -p $(RELEASE_BAD)
	@for file in $(RELEASE_FILES); do \
	    mkdir -p $(RELEASE_BAD)/$$(dirname $${file#$(FLOW)/}); \
	    ln -s $(CURDIR)/$$file $(RELEASE_BAD)/$${file#$(FLOW)/}; done
	@rm $(RELEASE_BAD)/top/route/route.def
	@{ cat $(TOP)/route/route.def; echo "# changed"; } > $(RELEASE_BAD)/top/route/route.def
	@if FLOW_VERSIONS="$(FLOW_VERSIONS)" scripts/release_checksums.sh check $(RELEASE_SUMS) $(RELEASE_BAD); then \
	    echo "release-check-fails: the check passed a changed DEF"; exit 1; \
	else echo "release-check-fails: the check failed on a changed DEF, as it must"; fi

# --------------------------------------------------------------------------
# ECO stages on the routed top
# --------------------------------------------------------------------------
# Each stage reads the checkpoint of the one before and saves its own:
# netlist edit, placement in fill windows, clock and reset, scan, and the
# route of new and touched nets. The edit starts only from a rebuilt top
# that equals the release.
ECO_THREADS ?= 8

$(ECO)/%: export FLOW_LEVEL          = top
$(ECO)/%: export FLOW_DESIGN         = blw_top
$(ECO)/%: export FLOW_SDC            = $(TOP_SDC)
$(ECO)/%: export FLOW_BLOCK_LEF      = $(TOP_PAIR_LEF)
$(ECO)/%: export FLOW_BLOCK_LIB_slow = $(TOP_PAIR_VIEWS)/blw_pair_slow.lib
$(ECO)/%: export FLOW_BLOCK_LIB_fast = $(TOP_PAIR_VIEWS)/blw_pair_fast.lib
$(ECO)/%: export FLOW_THREADS        = $(ECO_THREADS)
$(ECO)/%: export FLOW_ADDED          = $(ECO)/edit/added.txt

# $(1) is the stage's script and $(2) the checkpoint that it reads.
define eco_stage
@echo "stage $(@D)"
@FLOW_IN=$(2) FLOW_OUT=$(@D) FLOW_CORNERS="slow fast" \
    $(PNR_RUN) $(1) > $(@D)/log.txt 2>&1 || { tail -40 $(@D)/log.txt; exit 1; }
@grep -h "^eco:" $(@D)/log.txt || true
endef

.PHONY: eco-route

eco-route: $(ECO)/route/route.odb

$(ECO)/release.ok: $(RELEASE_FILES) $(RELEASE_SUMS) scripts/release_checksums.sh
	@mkdir -p $(@D)
	@FLOW_VERSIONS="$(FLOW_VERSIONS)" scripts/release_checksums.sh check $(RELEASE_SUMS) $(FLOW)
	@touch $@

$(ECO)/edit/inputs: $(ECO)/release.ok $(TOP)/route/route.odb eco/edit.tcl $(TOP_BACKEND) FORCE
	$(stamp)
$(ECO)/edit/edit.odb: $(ECO)/edit/inputs
	$(call eco_stage,eco/edit.tcl,$(TOP)/route/route.odb)

$(ECO)/place/inputs: $(ECO)/edit/edit.odb eco/place.tcl FORCE
	$(stamp)
$(ECO)/place/place.odb: $(ECO)/place/inputs
	$(call eco_stage,eco/place.tcl,$(ECO)/edit/edit.odb)

$(ECO)/clock/inputs: $(ECO)/place/place.odb eco/clock.tcl FORCE
	$(stamp)
$(ECO)/clock/clock.odb: $(ECO)/clock/inputs
	$(call eco_stage,eco/clock.tcl,$(ECO)/place/place.odb)

$(ECO)/scan/inputs: $(ECO)/clock/clock.odb eco/scan.tcl FORCE
	$(stamp)
$(ECO)/scan/scan.odb: $(ECO)/scan/inputs
	$(call eco_stage,eco/scan.tcl,$(ECO)/clock/clock.odb)

$(ECO)/route/inputs: $(ECO)/scan/scan.odb eco/route.tcl FORCE
	$(stamp)
$(ECO)/route/route.odb: $(ECO)/route/inputs
	$(call eco_stage,eco/route.tcl,$(ECO)/scan/scan.odb)

# --------------------------------------------------------------------------
# Patched RTL synthesized
# --------------------------------------------------------------------------
# The same script as the release, on the patched copy. Sign-off proves the
# ECO'd netlist equal to this one.
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv)))

$(ECO)/synth/inputs: $(ECO_SRC)/applied $(SYNTH_SCRIPT) $(TOP_SDC) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE $(ECO_SRC)/applied,$^) $(ECO_RTL) > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi
$(ECO)/synth/blw_top.v: $(ECO)/synth/inputs
	@echo "stage $(@D)"
	@rm -rf $(@D)/stages
	@$(SYNTH) $(SYNTH_SCRIPT) blw_top $(@D) $(TOP_SDC) blw_pair $(THREADS) $(ECO_RTL) \
	    > $(@D)/log.txt 2>&1 || { tail -40 $(@D)/log.txt; exit 1; }
	@grep -E "^(logic|registers)" $(@D)/counts.rpt

# --------------------------------------------------------------------------
# Views, timing, GDS and picture of the ECO'd top
# --------------------------------------------------------------------------
.PHONY: eco eco-gds

eco: $(ECO)/synth/blw_top.v $(ECO)/route/route.odb $(ECO)/views/blw_top.v $(ECO)/route/timing.rpt \
     $(ECO)/gds/blw_top.gds

$(ECO)/views/inputs: $(ECO)/route/route.odb flow/top/views.tcl $(TOP_BACKEND) FORCE
	$(stamp)
$(ECO)/views/blw_top.spef: $(ECO)/views/blw_top.v ;
$(ECO)/views/blw_top.v: $(ECO)/views/inputs
	@echo "stage $(@D)"
	@for corner in slow typ fast; do \
	    FLOW_IN=$(ECO)/route/route.odb FLOW_OUT=$(@D) FLOW_CORNERS=$$corner FLOW_SDC=$(TOP_SDC) \
	    $(PNR_RUN) flow/top/views.tcl > $(@D)/views_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/views_$$corner.log; exit 1; }; done

$(ECO)/route/timing.rpt: $(ECO)/views/blw_top.spef flow/top/timing.tcl
	$(call top_report,$(ECO)/route/route.odb,$(ECO)/views/blw_top.spef)

eco-gds: $(ECO)/gds/blw_top.gds

$(ECO)/gds/inputs: $(ECO)/route/route.odb flow/top/gds.py $(TOP_PAIR_LEF) $(TOP_PAIR_VIEWS)/blw_pair.gds FORCE
	$(stamp)
$(ECO)/gds/blw_top.gds: $(ECO)/gds/inputs
	@echo "stage $(@D)"
	@$(KLAYOUT) -zz -r flow/top/gds.py -rd routed=$(ECO)/route/route.def -rd gds=$@ \
	    -rd lefs="$(TOP_LEFS)" -rd layouts="$(TOP_LAYOUTS)" -rd map=$(TOP_PLATFORM)/sg13g2.map \
	    -rd blocks=blw_pair -rd block_layouts=$(TOP_PAIR_VIEWS)/blw_pair.gds \
	    > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

# --------------------------------------------------------------------------
# Own checks of the ECO'd top
# --------------------------------------------------------------------------
# The four-state reset check on the patched RTL and on the ECO'd netlists,
# and the scan shift through every chain of the routed ECO'd top with the
# routed partition. Flat timing, insertion and skew read the hand-off
# netlists and parasitics, which come from the ECO'd top.
ECO_CHECKS := $(ECO)/checks
ECO_SCAN   := $(ECO_CHECKS)/scan

.PHONY: eco-xprop eco-scan-sim

eco-xprop: $(ECO_SRC)/applied $(HANDOFF)/blw_top.v $(HANDOFF)/blw_pair.v
	@$(MAKE) -s xprop CHECK_RTL="$(ECO_RTL)" XPROP_DIR=$(ECO_CHECKS)/xprop/rtl
	@$(MAKE) -s xprop NETLIST="$(HANDOFF)/blw_top.v $(HANDOFF)/blw_pair.v" XPROP_DIR=$(ECO_CHECKS)/xprop/netlist

$(ECO_SCAN)/blw_top.v: $(ECO)/route/route.odb tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	@CHECK_DB=$< CHECK_NETLIST=$@ $(PNR_RUN) tests/scan/write_netlist.tcl > $(@D)/blw_top.log 2>&1 \
	    || { tail -20 $(@D)/blw_top.log; exit 1; }

$(ECO_SCAN)/blw_pair.v: $(PAIR)/route/route.odb tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	@CHECK_DB=$< CHECK_NETLIST=$@ $(PNR_RUN) tests/scan/write_netlist.tcl > $(@D)/blw_pair.log 2>&1 \
	    || { tail -20 $(@D)/blw_pair.log; exit 1; }

eco-scan-sim: $(ECO_SCAN)/blw_top.v $(ECO_SCAN)/blw_pair.v $(SCAN_MODELS)
	@rm -f $(ECO_SCAN)/top/*.log
	@if $(call scan_check,top,$(ECO_SCAN)/blw_top.v $(ECO_SCAN)/blw_pair.v,$(ECO_SCAN)/top); then \
	    cat $(ECO_SCAN)/top/chains.log; \
	    grep "^scan: PASS" $(ECO_SCAN)/top/four_state.log | sed 's/^scan:/scan: four states,/'; \
	    grep "^scan: PASS" $(ECO_SCAN)/top/two_state.log | sed 's/^scan:/scan: two states,/'; \
	else \
	    $(call scan_failure,$(ECO_SCAN)/top); echo "scan: FAIL on the ECO'd top"; exit 1; \
	fi
