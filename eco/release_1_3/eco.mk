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
# Mutants of the changed module
# --------------------------------------------------------------------------
# The draw over all modules (signoff-function-eco and the whole run of
# blw_top_eco) seldom falls on the changed flag, so a second configuration
# draws over the clock-stop controller and the top's own logic alone.
# MUTANT_SEED gives that draw another seed.
MUTANT_SEED ?=

.PHONY: signoff-mutants-eco-power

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

# --------------------------------------------------------------------------
# ECO stages on the routed top
# --------------------------------------------------------------------------
# The edit reconnects two spare gates on the routed top and removes the
# wiring of every net whose pins change. The route lays those nets again
# in a scratch session from the edited DEF, with every other net held as
# special wiring, and their wiring is spliced into the edited DEF. The
# same wiring is laid into the edited database, whose DEF must then equal
# the spliced one. The edit starts only from
# a rebuilt top that equals the release.
ECO_THREADS ?= 8
ECO_SETTINGS := eco/settings.tcl

$(ECO)/%: export FLOW_LEVEL          = top
$(ECO)/%: export FLOW_DESIGN         = blw_top
$(ECO)/%: export FLOW_SDC            = $(TOP_SDC)
$(ECO)/%: export FLOW_BLOCK_LEF      = $(TOP_PAIR_LEF)
$(ECO)/%: export FLOW_BLOCK_LIB_slow = $(TOP_PAIR_VIEWS)/blw_pair_slow.lib
$(ECO)/%: export FLOW_BLOCK_LIB_fast = $(TOP_PAIR_VIEWS)/blw_pair_fast.lib
$(ECO)/%: export FLOW_THREADS        = $(ECO_THREADS)
$(ECO)/%: export ECO_CHANGED         = $(ECO)/edit/changed_nets.txt
$(ECO)/%: export ECO_WIRES           = $(ECO)/scratch/wires.txt
$(ECO)/%: export ECO_DEF             = $(ECO)/route/route.def

# $(1) is the stage's script and $(2) what it reads
define eco_stage
@echo "stage $(@D)"
@mkdir -p $(@D)
@FLOW_IN=$(2) FLOW_OUT=$(@D) FLOW_CORNERS=slow \
    $(PNR_RUN) $(1) > $(@D)/log.txt 2>&1 || { grep "^eco:" $(@D)/log.txt; tail -20 $(@D)/log.txt; exit 1; }
@grep -h "^eco:" $(@D)/log.txt || true
endef

.PHONY: eco-route

eco-route: $(ECO)/route/route.odb

$(ECO)/edit/inputs: $(ECO)/release.ok $(TOP)/route/route.odb eco/edit.tcl $(ECO_SETTINGS) \
        flow/spare_island.tcl flow/setup.tcl FORCE
	$(stamp)
$(ECO)/edit/edit.def $(ECO)/edit/changed_nets.txt $(ECO)/edit/used_spares.txt: $(ECO)/edit/edit.odb ;
$(ECO)/edit/edit.odb: $(ECO)/edit/inputs
	$(call eco_stage,eco/edit.tcl,$(TOP)/route/route.odb)

$(ECO)/scratch/inputs: $(ECO)/edit/edit.def $(ECO)/edit/changed_nets.txt eco/route.tcl eco/wires.tcl \
        $(ECO_SETTINGS) FORCE
	$(stamp)
$(ECO)/scratch/wires.txt: $(ECO)/scratch/scratch.def ;
$(ECO)/scratch/scratch.def: $(ECO)/scratch/inputs
	$(call eco_stage,eco/route.tcl,$(ECO)/edit/edit.def)

$(ECO)/route/route.def: $(ECO)/scratch/scratch.def $(ECO)/edit/edit.def eco/splice.py
	@mkdir -p $(@D)
	@python3 eco/splice.py $(ECO)/edit/edit.def $< $(ECO)/edit/changed_nets.txt $@

$(ECO)/route/route.odb: $(ECO)/route/route.def $(ECO)/scratch/wires.txt $(ECO)/edit/edit.odb eco/database.tcl eco/wires.tcl
	$(call eco_stage,eco/database.tcl,$(ECO)/edit/edit.odb)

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
.PHONY: eco eco-gds picture-eco

eco: $(ECO)/synth/blw_top.v $(ECO)/route/route.odb $(ECO)/views/blw_top.v $(ECO)/route/timing.rpt \
     $(ECO)/gds/blw_top.gds

$(ECO)/views/inputs: $(ECO)/route/route.odb flow/top/views.tcl $(TOP_BACKEND) FORCE
	$(stamp)
$(ECO)/views/blw_top.spef $(ECO)/views/blw_top.lef: $(ECO)/views/blw_top.v ;
$(ECO)/views/blw_top.v: $(ECO)/views/inputs
	@echo "stage $(@D)"
	@for corner in slow typ fast; do \
	    FLOW_IN=$(ECO)/route/route.odb FLOW_OUT=$(@D) FLOW_CORNERS=$$corner FLOW_SDC=$(TOP_SDC) \
	    $(PNR_RUN) flow/top/views.tcl > $(@D)/views_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/views_$$corner.log; exit 1; }; done

$(ECO)/route/timing.rpt: $(ECO)/views/blw_top.spef flow/top/timing.tcl
	$(call top_report,$(ECO)/route/route.odb,$(ECO)/views/blw_top.spef)

eco-gds: $(ECO)/gds/blw_top.gds

$(ECO)/gds/inputs: $(ECO)/route/route.def flow/top/gds.py $(TOP_PAIR_LEF) $(TOP_PAIR_VIEWS)/blw_pair.gds FORCE
	$(stamp)
$(ECO)/gds/blw_top.gds: $(ECO)/gds/inputs
	@echo "stage $(@D)"
	@$(KLAYOUT) -zz -r flow/top/gds.py -rd routed=$(ECO)/route/route.def -rd gds=$@ \
	    -rd lefs="$(TOP_LEFS)" -rd layouts="$(TOP_LAYOUTS)" -rd map=$(TOP_PLATFORM)/sg13g2.map \
	    -rd blocks=blw_pair -rd block_layouts=$(TOP_PAIR_VIEWS)/blw_pair.gds \
	    > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

# --------------------------------------------------------------------------
# Mask list of the respin
# --------------------------------------------------------------------------
# Release 1.2's and the ECO'd GDS of the top, and the partition's GDS of
# each, compared layer by layer. Only Metal1 to Metal3 and Via1 to Via2
# of the top may differ.
MASK_WORK    := $(ECO)/masks
MASK_LYP      = $(TOP_KIT_LIBS)/../libs.tech/klayout/tech/sg13g2.lyp
MASK_ALLOWED := Metal1 Via1 Metal2 Via2 Metal3

.PHONY: mask-list mask-list-fails

# $(1) and $(2) are the old and new top, $(3) and $(4) the old and new
# partition, $(5) the report
mask_check = $(KLAYOUT) -zz -r scripts/mask_list.py -rd old_top=$(1) -rd new_top=$(2) -rd old_block=$(3) \
    -rd new_block=$(4) -rd block=blw_pair -rd lyp=$(MASK_LYP) -rd allowed="$(MASK_ALLOWED)" -rd report=$(5)

mask-list: $(TOP)/gds/blw_top.gds $(ECO)/gds/blw_top.gds $(PAIR)/views/blw_pair.gds
	@mkdir -p $(MASK_WORK)
	@$(call mask_check,$(TOP)/gds/blw_top.gds,$(ECO)/gds/blw_top.gds,$(PAIR)/views/blw_pair.gds,$(TOP_PAIR_VIEWS)/blw_pair.gds,$(MASK_WORK)/mask_list.rpt)

# The check must fail on a box added to Metal4 of the top, to Activ of the
# top and to Metal2 of the partition.
MASK_BAD := $(MASK_WORK)/bad

define mask_fault
@mkdir -p $(MASK_BAD)
@$(KLAYOUT) -zz -r tests/cases/mask_spoil.py -rd gds=$(2) -rd out=$(MASK_BAD)/$(1).gds -rd cell=$(3) \
    -rd layer=$(4) > $(MASK_BAD)/$(1).log 2>&1 || { tail -5 $(MASK_BAD)/$(1).log; exit 1; }
@if $(call mask_check,$(TOP)/gds/blw_top.gds,$(if $(5),$(ECO)/gds/blw_top.gds,$(MASK_BAD)/$(1).gds),$(PAIR)/views/blw_pair.gds,$(if $(5),$(MASK_BAD)/$(1).gds,$(TOP_PAIR_VIEWS)/blw_pair.gds),$(MASK_BAD)/$(1).rpt) > $(MASK_BAD)/$(1)_check.log 2>&1; then \
    echo "mask-list-fails: the check passed $(1)"; exit 1; fi
@grep "FAIL" $(MASK_BAD)/$(1)_check.log | head -2
@echo "mask-list-fails: the check failed on $(1), as it must"
endef

mask-list-fails: $(TOP)/gds/blw_top.gds $(ECO)/gds/blw_top.gds $(PAIR)/views/blw_pair.gds
	$(call mask_fault,top_metal4,$(ECO)/gds/blw_top.gds,blw_top,50/0,)
	$(call mask_fault,top_activ,$(ECO)/gds/blw_top.gds,blw_top,1/0,)
	$(call mask_fault,pair_metal2,$(TOP_PAIR_VIEWS)/blw_pair.gds,blw_pair,10/0,block)

# --------------------------------------------------------------------------
# Own checks of the ECO'd top
# --------------------------------------------------------------------------
# The four-state reset check on the patched RTL and on the hand-off
# netlists, which come from the ECO'd top, and the scan shift through
# every chain of the routed ECO'd top with the routed partition. Flat
# timing, insertion and skew read the hand-off netlists and parasitics.
ECO_CHECKS := $(ECO)/checks
ECO_SCAN   := $(ECO_CHECKS)/scan

.PHONY: eco-xprop eco-scan-sim picture-eco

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

# The committed pictures of the ECO'd top: the die, and the window of the
# nets routed again
picture-eco: doc/images/blw_top_eco_routed.png

doc/images/blw_top_eco_routed.png doc/images/blw_top_eco_window.png &: $(ECO)/route/route.def \
        $(ECO)/edit/changed_nets.txt $(ECO)/edit/used_spares.txt $(TOP_PAIR_LEF) eco/picture.py
	@mkdir -p $(@D)
	@$(PICTURE_RUN) eco/picture.py -rd routed=$(ECO)/route/route.def -rd lefs="$(TOP_LEFS)" \
	    -rd changed=$(ECO)/edit/changed_nets.txt -rd used=$(ECO)/edit/used_spares.txt \
	    -rd png=doc/images/blw_top_eco_routed.png -rd zoom=doc/images/blw_top_eco_window.png

# Timing of the new paths and the load of every net routed again, in both
# modes at both corners, on the hand-off parasitics of the ECO'd top
.PHONY: eco-paths
eco-paths: $(ECO)/route/route.odb $(HANDOFF)/blw_top_slow.spef $(HANDOFF)/blw_top_fast.spef eco/paths.tcl
	@mkdir -p $(ECO)/paths
	@rm -f $(ECO)/paths/summary.txt
	@for mode in func shift; do for corner in slow fast; do \
	    FLOW_IN=$(ECO)/route/route.odb FLOW_OUT=$(ECO)/paths FLOW_CORNERS=$$corner \
	    FLOW_SDC=constraints/blw_top.$$mode.sdc FLOW_SPEF=$(HANDOFF)/blw_top_$$corner.spef \
	    ECO_CHANGED=$(ECO)/edit/changed_nets.txt FLOW_THREADS=$(ECO_THREADS) FLOW_BLOCK_LIB_slow=$(TOP_PAIR_VIEWS)/blw_pair_slow.lib \
	    FLOW_BLOCK_LIB_fast=$(TOP_PAIR_VIEWS)/blw_pair_fast.lib \
	    $(PNR_RUN) eco/paths.tcl > $(ECO)/paths/log_$${mode}_$$corner.txt 2>&1 \
	    || { tail -20 $(ECO)/paths/log_$${mode}_$$corner.txt; exit 1; }; \
	    grep "^eco:" $(ECO)/paths/log_$${mode}_$$corner.txt >> $(ECO)/paths/summary.txt; done; done
	@cat $(ECO)/paths/summary.txt

# The database stage must fail where the spliced DEF is not the one that
# its wiring gives: here with one net's wiring taken out.
.PHONY: eco-database-fails
eco-database-fails: $(ECO)/route/route.def $(ECO)/scratch/wires.txt $(ECO)/edit/edit.odb
	@mkdir -p $(ECO)/bad
	@python3 -c 'import sys; text = open(sys.argv[1]).read(); \
	    start = text.index("    - eco_clock_lost_d "); end = text.index(";", start); \
	    open(sys.argv[2], "w").write(text[:start] + text[start:end].split(" + ROUTED")[0].split("\n")[0] + " ;" + text[end + 1:])' \
	    $(ECO)/route/route.def $(ECO)/bad/route.def
	@if FLOW_IN=$(ECO)/edit/edit.odb FLOW_OUT=$(ECO)/bad ECO_DEF=$(ECO)/bad/route.def FLOW_CORNERS=slow \
	    ECO_WIRES=$(ECO)/scratch/wires.txt FLOW_SDC=$(TOP_SDC) FLOW_THREADS=$(ECO_THREADS) \
	    FLOW_BLOCK_LIB_slow=$(TOP_PAIR_VIEWS)/blw_pair_slow.lib \
	    $(PNR_RUN) eco/database.tcl > $(ECO)/bad/database.log 2>&1; then \
	    echo "eco-database-fails: the stage passed a DEF without one net's wiring"; exit 1; fi
	@grep "^eco: FAIL" $(ECO)/bad/database.log
	@echo "eco-database-fails: the stage failed on a DEF without one net's wiring, as it must"
