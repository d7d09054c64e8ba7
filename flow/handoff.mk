# ==========================================================================
# handoff.mk : hand-off views of the routed top and their check
# ==========================================================================

HANDOFF_WORK    := $(FLOW)/handoff

HANDOFF_TOP_ODB ?= $(TOP)/route/route.odb
HANDOFF_TOP_GDS ?= $(TOP)/gds/blw_top.gds
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_TCLSH   ?= tclsh

.PHONY: handoff handoff-check handoff-check-fails

HANDOFF_TOP_SPEF  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/blw_top_$(corner).spef)
HANDOFF_PAIR_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/blw_pair_$(corner).spef)
HANDOFF_LIBS      := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/blw_top_$(corner).lib)
HANDOFF_SDC       := $(HANDOFF)/blw_top.func.sdc $(HANDOFF)/blw_top.shift.sdc \
                     $(HANDOFF)/blw_top.capture.sdc
HANDOFF_VIEWS     := $(HANDOFF)/blw_top.gds $(HANDOFF)/blw_top.lef $(HANDOFF)/blw_top_pins.csv \
                     $(HANDOFF)/blw_top.v $(HANDOFF)/blw_pair.v $(HANDOFF_TOP_SPEF) \
                     $(HANDOFF_PAIR_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIBS)

handoff: $(HANDOFF_VIEWS)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) files in $(HANDOFF)"

# A step in the router's timer: $(1) is the script, $(2) the log's name
# and $(3) the script's inputs.
define handoff_step
@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
@echo "handoff $(2)"
@$(3) FLOW_THREADS=$(HANDOFF_THREADS) $(PNR_RUN) $(1) > $(HANDOFF_WORK)/$(2).log 2>&1 \
    || { tail -20 $(HANDOFF_WORK)/$(2).log; exit 1; }
endef

HANDOFF_RULES       = slow $(RULES)/slow.rules typ $(RULES)/typ.rules fast $(RULES)/fast.rules
HANDOFF_RULE_FILES := $(RULE_FILES)

# --------------------------------------------------------------------------
# Netlist and parasitics of each level
# --------------------------------------------------------------------------
# Each level is read from the routed database that its sign-off reads.
$(HANDOFF)/blw_top.v $(HANDOFF_TOP_SPEF) &: $(HANDOFF_TOP_ODB) flow/handoff/level.tcl \
        $(HANDOFF_RULE_FILES)
	$(call handoff_step,flow/handoff/level.tcl,level_top,FLOW_IN=$< HANDOFF_DESIGN=blw_top \
	    HANDOFF_OUT=$(HANDOFF) HANDOFF_RULES="$(HANDOFF_RULES)")

$(HANDOFF)/blw_pair.v $(HANDOFF_PAIR_SPEF) &: $(PAIR)/route/route.odb flow/handoff/level.tcl \
        $(HANDOFF_RULE_FILES)
	$(call handoff_step,flow/handoff/level.tcl,level_pair,FLOW_IN=$< HANDOFF_DESIGN=blw_pair \
	    HANDOFF_OUT=$(HANDOFF) HANDOFF_RULES="$(HANDOFF_RULES)")

# --------------------------------------------------------------------------
# Abstract, pin order and GDS of the top
# --------------------------------------------------------------------------
$(HANDOFF)/blw_top.lef $(HANDOFF)/blw_top_pins.csv &: $(HANDOFF_TOP_ODB) flow/handoff/top.tcl
	$(call handoff_step,flow/handoff/top.tcl,top,FLOW_IN=$< HANDOFF_OUT=$(HANDOFF))
	@tail -1 $(HANDOFF_WORK)/top.log

# The GDS that the top's sign-off checks, with the partitions merged.
$(HANDOFF)/blw_top.gds: $(HANDOFF_TOP_GDS)
	@mkdir -p $(@D)
	@cp $< $@

# --------------------------------------------------------------------------
# Constraints of each mode
# --------------------------------------------------------------------------
# The reference registers are chosen as sign-off chooses them, on the top
# with the partitions timed by the views that its sign-off reads.
$(HANDOFF)/blw_top.%.sdc: constraints/blw_top.%.sdc flow/handoff/constraints.tcl \
        $(HANDOFF_TOP_ODB) $(HANDOFF)/blw_top_slow.spef $(HANDOFF)/blw_top_fast.spef \
        $(TOP_PAIR_LIBS)
	$(call handoff_step,flow/handoff/constraints.tcl,constraints_$*,FLOW_IN=$(HANDOFF_TOP_ODB) \
	    HANDOFF_SDC=$< HANDOFF_OUT=$(HANDOFF) \
	    HANDOFF_PAIR_LIB_slow=$(TOP_PAIR_VIEWS)/blw_pair_slow.lib \
	    HANDOFF_PAIR_LIB_fast=$(TOP_PAIR_VIEWS)/blw_pair_fast.lib)

# --------------------------------------------------------------------------
# Timing model of each corner
# --------------------------------------------------------------------------
# One session a corner, on both levels' netlists and that corner's
# parasitics.
$(HANDOFF)/blw_top_%.lib: $(HANDOFF)/blw_top.v $(HANDOFF)/blw_pair.v $(HANDOFF)/blw_top_%.spef \
        $(HANDOFF)/blw_pair_%.spef $(HANDOFF)/blw_top.func.sdc flow/handoff/timing_model.tcl \
        flow/handoff/design.tcl
	$(call handoff_step,flow/handoff/timing_model.tcl,model_$*,HANDOFF_CORNER=$* \
	    HANDOFF_VIEWS=$(HANDOFF))

# --------------------------------------------------------------------------
# Check of the views
# --------------------------------------------------------------------------
# The views are timed once in every mode and corner beside the sign-off
# runs named here, and the model of each corner is set against flat
# timing of the same ports.
HANDOFF_CHECK   := $(HANDOFF_WORK)/check
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)/$(TOP_CONFIG)/report.json $(SIGNOFF_OUT)/blw_pair/report.json

# $(1) is the script, $(2) the log's name and $(3) the script's inputs.
define handoff_check_step
@mkdir -p $(HANDOFF_CHECK)
@$(3) HANDOFF_VIEWS=$(HANDOFF) CHECK_OUT=$(HANDOFF_CHECK) CHECK_THREADS=$(HANDOFF_THREADS) \
    FLOW_THREADS=$(HANDOFF_THREADS) $(PNR_RUN) $(1) > $(HANDOFF_CHECK)/$(2).log 2>&1 \
    || { tail -20 $(HANDOFF_CHECK)/$(2).log; exit 1; }
endef

handoff-check: $(HANDOFF_VIEWS)
	$(call handoff_check_step,scripts/handoff_timing.tcl,timing,)
	@for corner in $(HANDOFF_CORNERS); do for step in flat model; do \
	    $(MAKE) -s handoff-model-step CORNER=$$corner STEP=$$step || exit 1; done; done
	@CHECK_OUT=$(HANDOFF_CHECK) CHECK_CORNERS="$(HANDOFF_CORNERS)" CHECK_SIGNOFF="$(HANDOFF_SIGNOFF)" \
	    CHECK_PARTS="views model" $(HANDOFF_TCLSH) scripts/handoff_compare.tcl

.PHONY: handoff-model-step
handoff-model-step:
	$(call handoff_check_step,scripts/handoff_model.tcl,model_$(STEP)_$(CORNER),CHECK_STEP=$(STEP) \
	    CHECK_CORNER=$(CORNER) CHECK_MODEL_LIB=$(or $(MODEL_LIB),$(HANDOFF)/blw_top_$(CORNER).lib))

# A model of the fast corner, given as the slow one, must fail the check.
handoff-check-fails: $(HANDOFF_VIEWS)
	@$(MAKE) -s handoff-model-step CORNER=slow STEP=flat HANDOFF_CHECK=$(HANDOFF_CHECK)/bad
	@$(MAKE) -s handoff-model-step CORNER=slow STEP=model HANDOFF_CHECK=$(HANDOFF_CHECK)/bad \
	    MODEL_LIB=$(HANDOFF)/blw_top_fast.lib
	@if CHECK_OUT=$(HANDOFF_CHECK)/bad CHECK_CORNERS=slow CHECK_SIGNOFF= CHECK_PARTS=model \
	    $(HANDOFF_TCLSH) scripts/handoff_compare.tcl > $(HANDOFF_CHECK)/bad/compare.log 2>&1; \
	then echo "handoff check passed a fast model given as the slow one"; exit 1; fi
	@grep -q "^FAIL slow: " $(HANDOFF_CHECK)/bad/compare.log \
	    || { echo "handoff check failed on the fast model, but not on its arcs"; exit 1; }
	@grep -c "^FAIL slow: " $(HANDOFF_CHECK)/bad/compare.log \
	    | sed 's/^/handoff check failed, as it must, on a fast model given as the slow one: arcs over 20 ps: /'


# --------------------------------------------------------------------------
# Pin order against the released files
# --------------------------------------------------------------------------
# The outlines and LEFs changed in release 1.2, but every signal pin keeps
# its edge and its place along it. blw_top is held to release 1.1's file,
# written by top.tcl from that release's routed top, and the derivative to
# its own file of release 1.7 (TOP_PIN_ORDER). The partition gained the
# self-test pins in release 1.8, so it is held to release 1.8's file,
# which scripts/pin_order_successor.py wrote from release 1.1's.
PIN_RELEASE := flow/handoff/release_1_8
PIN_WORK    := $(HANDOFF_WORK)/pins

.PHONY: pin-order-check pin-order-check-fails

$(PIN_WORK)/blw_pair_pins.csv: $(PAIR)/route/route.odb flow/handoff/top.tcl
	@mkdir -p $(@D)
	@FLOW_IN=$< HANDOFF_OUT=$(@D) FLOW_THREADS=$(HANDOFF_THREADS) $(PNR_RUN) flow/handoff/top.tcl \
	    > $(@D)/pair.log 2>&1 || { tail -20 $(@D)/pair.log; exit 1; }

pin-order-check: $(HANDOFF)/blw_top_pins.csv $(PIN_WORK)/blw_pair_pins.csv
	@status=0; \
	python3 scripts/pin_order_compare.py $(TOP_PIN_ORDER) $(HANDOFF)/blw_top_pins.csv $(TOP_CONFIG) || status=1; \
	python3 scripts/pin_order_compare.py $(PIN_RELEASE)/blw_pair_pins.csv $(PIN_WORK)/blw_pair_pins.csv blw_pair || status=1; \
	exit $$status

# Two pins of the partition swapped must fail the check.
pin-order-check-fails: $(PIN_WORK)/blw_pair_pins.csv
	@awk -F, 'BEGIN{OFS=","} /^north,1,/{first=$$0; next} /^north,2,/{split(first,a,","); \
	    $$2=1; print; a[2]=2; print a[1],a[2],a[3],a[4],a[5],a[6],a[7]; next} {print}' \
	    $(PIN_WORK)/blw_pair_pins.csv > $(PIN_WORK)/blw_pair_swapped.csv
	@if python3 scripts/pin_order_compare.py $(PIN_RELEASE)/blw_pair_pins.csv $(PIN_WORK)/blw_pair_swapped.csv \
	    blw_pair > $(PIN_WORK)/swapped.log; then echo "pin order check passed two swapped pins"; exit 1; fi
	@grep "^FAIL" $(PIN_WORK)/swapped.log
	@echo "pin order check failed on two swapped pins, as it must"

# --------------------------------------------------------------------------
# Abstracts and pin order against release 1.8
# --------------------------------------------------------------------------
# Both pin orders must equal release 1.8's byte for byte, and so must both
# LEFs without their ANTENNA lines: outline, pins, layers and obstructions.
# The antenna figures of each pin describe the level's own wiring behind
# it, which a new implementation changes, so they are left out and only
# counted. Releases 1.4 to 1.7 were held to release 1.5's list. Release 1.8
# adds partition pins, so the list was written again from its build, with
# the LEFs filtered as below, and release 1.9 gives the same files, by
#   scripts/release_checksums.sh write flow/handoff/release_1_8_abstracts.sha256 BUILD FILE...
UNCHANGED_SUMS  := flow/handoff/release_1_8_abstracts.sha256
UNCHANGED_LEFS  := $(PAIR)/views/blw_pair.lef $(HANDOFF)/blw_top.lef
UNCHANGED_PINS  := $(PIN_WORK)/blw_pair_pins.csv $(HANDOFF)/blw_top_pins.csv
UNCHANGED_WORK  := $(HANDOFF_WORK)/unchanged
UNCHANGED_BAD   := $(HANDOFF_WORK)/unchanged_bad

# $(1) is the folder that takes the filtered LEFs and the pin orders.
define unchanged_copy
@rm -rf $(1) && mkdir -p $(1)
@for file in $(UNCHANGED_LEFS); do \
    mkdir -p $(1)/$$(dirname $${file#build/}); \
    grep -v '^ *ANTENNA' $$file > $(1)/$${file#build/}; done
@for file in $(UNCHANGED_PINS); do \
    mkdir -p $(1)/$$(dirname $${file#build/}); cp $$file $(1)/$${file#build/}; done
endef

.PHONY: handoff-unchanged handoff-unchanged-fails
handoff-unchanged: $(UNCHANGED_LEFS) $(UNCHANGED_PINS) $(UNCHANGED_SUMS)
	$(call unchanged_copy,$(UNCHANGED_WORK))
	@scripts/release_checksums.sh check $(UNCHANGED_SUMS) $(UNCHANGED_WORK)
	@for file in $(UNCHANGED_LEFS); do \
	    echo "$${file#build/}: $$(grep -c '^ *ANTENNA' $$file) antenna lines, not compared"; done

# The check must fail on a pin order with one line more.
handoff-unchanged-fails: $(UNCHANGED_LEFS) $(UNCHANGED_PINS) $(UNCHANGED_SUMS)
	$(call unchanged_copy,$(UNCHANGED_BAD))
	@echo "north,99,extra" >> $(UNCHANGED_BAD)/handoff/blw_top_pins.csv
	@if scripts/release_checksums.sh check $(UNCHANGED_SUMS) $(UNCHANGED_BAD) > $(UNCHANGED_BAD)/check.log; then \
	    echo "handoff-unchanged-fails: the check passed a changed pin order"; exit 1; fi
	@grep "^FAIL" $(UNCHANGED_BAD)/check.log
	@echo "handoff-unchanged-fails: the check failed on a changed pin order, as it must"

# --------------------------------------------------------------------------
# Partition against release 1.9
# --------------------------------------------------------------------------
# A build of the partition must give release 1.9's netlists, routed DEF,
# GDS, LEF, timing views, parasitics and clock figures byte for byte.
# Releases 1.6 and 1.7 were held to release 1.6's list and release 1.8 to
# its own. The list was written again from a build of release 1.9 by
#   scripts/release_checksums.sh write flow/handoff/release_1_9_pair.sha256 BUILD FILE...
PARTITION_SUMS  := flow/handoff/release_1_9_pair.sha256
PARTITION_FILES := $(PAIR)/synth/blw_pair.v $(PAIR)/route/route.def $(PAIR)/gds/blw_pair.gds \
                   $(addprefix $(PAIR)/views/,blw_pair.v blw_pair.gds blw_pair.lef \
                       blw_pair_slow.lib blw_pair_typ.lib blw_pair_fast.lib blw_pair_slow.spef \
                       blw_pair_typ.spef blw_pair_fast.spef blw_pair_clock_slow.txt blw_pair_clock_fast.txt)
PARTITION_BAD   := $(HANDOFF_WORK)/partition_bad

# $(1) is the list, $(2) the files, $(3) the folder of the spoiled copy,
# $(4) the file spoiled there and $(5) the target's name.
define unchanged_fails
@rm -rf $(3) && mkdir -p $(3)
@for file in $(2); do \
    mkdir -p $(3)/$$(dirname $${file#build/}); cp $$file $(3)/$${file#build/}; done
@echo "# extra" >> $(3)/$(4)
@if scripts/release_checksums.sh check $(1) $(3) > $(3)/check.log; then \
    echo "$(5): the check passed a changed $(4)"; exit 1; fi
@grep "^FAIL" $(3)/check.log
@echo "$(5): the check failed on a changed $(4), as it must"
endef

.PHONY: partition-unchanged partition-unchanged-fails
partition-unchanged: $(PARTITION_FILES) $(PARTITION_SUMS)
	@scripts/release_checksums.sh check $(PARTITION_SUMS) build

# The check must fail on a routed DEF with one line more.
partition-unchanged-fails: $(PARTITION_FILES) $(PARTITION_SUMS)
	$(call unchanged_fails,$(PARTITION_SUMS),$(PARTITION_FILES),$(PARTITION_BAD),flow/pair/route/route.def,partition-unchanged-fails)

# --------------------------------------------------------------------------
# Top against release 1.9
# --------------------------------------------------------------------------
# blw_top must keep its released layout while the derivative shares its
# scripts, so its synthesized and final netlists, routed DEF, GDS, LEF,
# timing views, parasitics and pin order, in its layout folders and its
# hand-off set, must be release 1.9's byte for byte. Release 1.7 was held
# to release 1.6's list and release 1.8 to its own. The list was written
# again from a build of release 1.9 by
#   scripts/release_checksums.sh write flow/handoff/release_1_9_top.sha256 BUILD FILE...
TOP_ROW          := $(FLOW)/top
TOP_ROW_HANDOFF  := build/handoff
TOP_SUMS         := flow/handoff/release_1_9_top.sha256
TOP_FILES        := $(TOP_SYNTH)/blw_top.v $(TOP_ROW)/route/route.def $(TOP_ROW)/gds/blw_top.gds \
                    $(addprefix $(TOP_ROW)/views/,blw_top.v blw_top.lef blw_top_slow.lib blw_top_typ.lib \
                        blw_top_fast.lib blw_top.spef) \
                    $(addprefix $(TOP_ROW_HANDOFF)/,blw_top.v blw_top.gds blw_top.lef blw_top_slow.lib \
                        blw_top_typ.lib blw_top_fast.lib blw_top_slow.spef blw_top_typ.spef \
                        blw_top_fast.spef blw_top_pins.csv)
TOP_BAD          := $(HANDOFF_WORK)/top_bad

.PHONY: top-unchanged top-unchanged-fails
top-unchanged: $(TOP_SUMS)
	$(if $(filter row,$(ARRANGEMENT)),,$(error top-unchanged checks blw_top, ARRANGEMENT=row))
	@$(MAKE) -s $(TOP_FILES)
	@scripts/release_checksums.sh check $(TOP_SUMS) build

# The check must fail on a routed DEF with one line more.
top-unchanged-fails: $(TOP_SUMS)
	$(if $(filter row,$(ARRANGEMENT)),,$(error top-unchanged checks blw_top, ARRANGEMENT=row))
	@$(MAKE) -s $(TOP_FILES)
	$(call unchanged_fails,$(TOP_SUMS),$(TOP_FILES),$(TOP_BAD),flow/top/route/route.def,top-unchanged-fails)

# --------------------------------------------------------------------------
# Release lists
# --------------------------------------------------------------------------
# Writes the three lists above from the current build of blw_top, after a
# release's build. The lists are committed before the release run, which
# must then give every file again.
.PHONY: release-lists
release-lists: $(UNCHANGED_LEFS) $(UNCHANGED_PINS) $(PARTITION_FILES)
	$(if $(filter row,$(ARRANGEMENT)),,$(error release-lists reads blw_top, ARRANGEMENT=row))
	@$(MAKE) -s $(TOP_FILES)
	$(call unchanged_copy,$(UNCHANGED_WORK))
	@scripts/release_checksums.sh write $(UNCHANGED_SUMS) $(UNCHANGED_WORK) \
	    $(patsubst build/%,%,$(UNCHANGED_LEFS) $(UNCHANGED_PINS))
	@scripts/release_checksums.sh write $(PARTITION_SUMS) build $(patsubst build/%,%,$(PARTITION_FILES))
	@scripts/release_checksums.sh write $(TOP_SUMS) build $(patsubst build/%,%,$(TOP_FILES))
