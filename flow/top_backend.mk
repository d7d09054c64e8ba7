# ==========================================================================
# top_backend.mk : top clock tree, routing, GDS and hand-off views
# ==========================================================================

TOP_THREADS    ?= 8

# --------------------------------------------------------------------------
# Pair views
# --------------------------------------------------------------------------
# The top is built on the pair's final views, so that the layout and the
# hand-off rest on the routed partition. Its stages from the floorplan on
# hash the views that they read, and new views rebuild the top. The placed
# abstract can stand in for a trial of the front end:
#   make place-top TOP_PAIR_VIEWS=build/flow/pair/abstract
TOP_PAIR_FINAL := $(PAIR)/views
TOP_PAIR_VIEWS ?= $(TOP_PAIR_FINAL)
TOP_PAIR_LEF   := $(TOP_PAIR_VIEWS)/blw_pair.lef
TOP_PAIR_LIBS  := $(TOP_PAIR_VIEWS)/blw_pair_slow.lib $(TOP_PAIR_VIEWS)/blw_pair_fast.lib

$(TOP)/%: export FLOW_BLOCK_LEF      = $(TOP_PAIR_LEF)
$(TOP)/%: export FLOW_BLOCK_LIB_slow = $(TOP_PAIR_VIEWS)/blw_pair_slow.lib
$(TOP)/%: export FLOW_BLOCK_LIB_fast = $(TOP_PAIR_VIEWS)/blw_pair_fast.lib
$(TOP)/%: export FLOW_THREADS        = $(TOP_THREADS)
$(TOP)/%: export FLOW_BLOCK_CLOCK    = $(TOP_PAIR_FINAL)/blw_pair_clock_slow.txt

$(TOP)/floorplan/inputs $(TOP)/scan/inputs $(TOP)/pdn/inputs $(TOP)/global/inputs \
$(TOP)/stitch/inputs $(TOP)/place/inputs $(TOP)/report/inputs: $(TOP_PAIR_LEF) $(TOP_PAIR_LIBS)

TOP_SHIFT_SDC  := constraints/blw_top.shift.sdc
TOP_CAPTURE_SDC := constraints/blw_top.capture.sdc
KLAYOUT        ?= klayout
TOP_PLATFORM    = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_KIT_LIBS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TOP_LEFS        = $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
                  $(TOP_KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(TOP_PAIR_LEF)
TOP_LAYOUTS     = $(TOP_KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                  $(TOP_KIT_LIBS)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
TOP_BACKEND    := flow/setup.tcl flow/top/settings.tcl flow/top/backend_settings.tcl \
                  $(TOP_PAIR_LEF) $(TOP_PAIR_LIBS) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_CAPTURE_SDC)

# A layout stage of the top in both corners: $(1) is its script, $(2) the
# checkpoint that it reads, $(3) the constraints and $(4) the log's name.
define top_stage
@echo "stage $(@D) $(4)"
@FLOW_IN=$(2) FLOW_OUT=$(@D) FLOW_CORNERS="slow fast" FLOW_SDC=$(3) \
    $(PNR_RUN) $(1) > $(@D)/$(4).log 2>&1 || { tail -40 $(@D)/$(4).log; exit 1; }
endef

.PHONY: cts-top grt-top route-top gds-top picture-top top

top: route-top gds-top doc/images/$(TOP_CONFIG)_routed.png doc/images/$(TOP_CONFIG)_clock_tree.png

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
cts-top: $(TOP)/cts/cts.odb $(TOP)/cts/timing.rpt

# The trees are built under the shift constraints, in which scan_clk
# reaches every domain, and timing is repaired under the functional ones,
# then hold in shift and in capture.
$(TOP)/cts/inputs: $(TOP)/place/place.odb flow/top/cts.tcl flow/top/clock_tree.tcl flow/top/cts_repair.tcl \
                   flow/top/crossing_registers.tcl \
                   flow/top/reset_trees.tcl $(TOP_PAIR_FINAL)/blw_pair_clock_slow.txt $(TOP_BACKEND) FORCE
	$(stamp)
$(TOP)/cts/cts.odb: $(TOP)/cts/inputs
	$(call top_stage,flow/top/cts.tcl,$(TOP)/place/place.odb,$(TOP_SHIFT_SDC),tree)
	$(call top_stage,flow/top/cts_repair.tcl,$(@D)/tree.odb,$(TOP_SDC),func)
	$(call top_stage,flow/top/cts_repair.tcl,$(@D)/cts.odb,$(TOP_SHIFT_SDC),shift)
	$(call top_stage,flow/top/cts_repair.tcl,$(@D)/cts.odb,$(TOP_CAPTURE_SDC),capture)

$(TOP)/cts/timing.rpt: $(TOP)/cts/cts.odb flow/top/timing.tcl scripts/capture_classes.tcl
	$(call top_report,$(TOP)/cts/cts.odb,placement)

# --------------------------------------------------------------------------
# Stage reports
# --------------------------------------------------------------------------
# Each mode and corner in a session of its own. $(1) is the checkpoint, $(2)
# the parasitics (placement, global or a SPEF file of each corner, with
# CORNER in its name).
define top_report
@for mode in func shift capture; do for corner in slow fast; do \
    FLOW_IN=$(1) FLOW_OUT=$(@D) FLOW_CORNERS=$$corner FLOW_SDC=constraints/blw_top.$$mode.sdc \
    FLOW_ROUTED=$(2) FLOW_SPEF=$(if $(filter %.spef,$(2)),$(subst CORNER,$$corner,$(2))) \
    $(PNR_RUN) flow/top/timing.tcl > $(@D)/timing_$${mode}_$$corner.log 2>&1 \
    || { tail -20 $(@D)/timing_$${mode}_$$corner.log; exit 1; }; done; done
@cat $(@D)/summary_func_*.txt $(@D)/summary_shift_*.txt $(@D)/summary_capture_*.txt > $@.tmp
@mv $@.tmp $@
@cat $@
endef

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
# Global route stops on overflow, so a detailed route starts only from a
# clean one, and the timing there is judged before it. Functional timing
# is repaired first, then hold in capture.
grt-top: $(TOP)/grt/grt.odb $(TOP)/grt/timing.rpt

$(TOP)/grt/inputs: $(TOP)/cts/cts.odb flow/top/grt.tcl flow/top/grt_hold.tcl flow/top/crossing_registers.tcl \
                   flow/top/reset_trees.tcl $(TOP_BACKEND) FORCE
	$(stamp)
$(TOP)/grt/grt.odb: $(TOP)/grt/inputs
	$(call top_stage,flow/top/grt.tcl,$(TOP)/cts/cts.odb,$(TOP_SDC),grt)
	@grep -E "^grt:|GRT-0018|overflow" $(@D)/grt.log | tail -6
	$(call top_stage,flow/top/grt_hold.tcl,$(@D)/grt.odb,$(TOP_CAPTURE_SDC),capture)
	@grep -E "^grt:|GRT-0018|overflow" $(@D)/capture.log | tail -4

$(TOP)/grt/timing.rpt: $(TOP)/grt/grt.odb flow/top/timing.tcl scripts/capture_classes.tcl
	$(call top_report,$(TOP)/grt/grt.odb,global)

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
route-top: $(TOP)/cts/timing.rpt $(TOP)/grt/timing.rpt $(TOP)/route/route.odb \
           $(TOP)/views/blw_top.v $(TOP)/route/timing.rpt

$(TOP)/route/inputs: $(TOP)/grt/grt.odb flow/top/route.tcl $(TOP_BACKEND) FORCE
	$(stamp)
$(TOP)/route/route.odb: $(TOP)/route/inputs
	@mkdir -p $(@D)
	$(call top_stage,flow/top/route.tcl,$(TOP)/grt/grt.odb,$(TOP_SDC),route)
	@grep -E "DRT-0199|ANT-000" $(@D)/route.log | tail -3

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------
# Netlist, parasitics, abstract and a timing view of each corner, each
# corner in a session of its own, and the constraints of every mode.
$(TOP)/views/inputs: $(TOP)/route/route.odb flow/top/views.tcl $(TOP_BACKEND) FORCE
	$(stamp)
$(TOP)/views/blw_top.spef $(TOP)/views/blw_top.lef: $(TOP)/views/blw_top.v ;
$(TOP)/views/blw_top.v: $(TOP)/views/inputs
	@echo "stage $(@D)"
	@for corner in slow typ fast; do \
	    FLOW_IN=$(TOP)/route/route.odb FLOW_OUT=$(@D) FLOW_CORNERS=$$corner FLOW_SDC=$(TOP_SDC) \
	    $(PNR_RUN) flow/top/views.tcl > $(@D)/views_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/views_$$corner.log; exit 1; }; done
	@cp $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_CAPTURE_SDC) $(@D)/

$(TOP)/route/timing.rpt: $(TOP)/views/blw_top.spef flow/top/timing.tcl scripts/capture_classes.tcl
	$(call top_report,$(TOP)/route/route.odb,$(TOP)/views/blw_top.spef)

# --------------------------------------------------------------------------
# GDS and picture
# --------------------------------------------------------------------------
# The partitions' cells are the pair's own GDS, merged with the kit's cells.
gds-top: $(TOP)/gds/blw_top.gds

$(TOP)/gds/inputs: $(TOP)/route/route.odb flow/top/gds.py $(TOP_PAIR_LEF) \
                   $(TOP_PAIR_VIEWS)/blw_pair.gds FORCE
	$(stamp)
$(TOP)/gds/blw_top.gds: $(TOP)/gds/inputs
	@echo "stage $(@D)"
	@$(KLAYOUT) -zz -r flow/top/gds.py -rd routed=$(TOP)/route/route.def -rd gds=$@ \
	    -rd lefs="$(TOP_LEFS)" -rd layouts="$(TOP_LAYOUTS)" -rd map=$(TOP_PLATFORM)/sg13g2.map \
	    -rd blocks=blw_pair -rd block_layouts=$(TOP_PAIR_VIEWS)/blw_pair.gds \
	    > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

# The committed picture is generated here from the routed DEF, with the
# partitions drawn as their abstracts.
picture-top: doc/images/$(TOP_CONFIG)_routed.png doc/images/$(TOP_CONFIG)_clock_tree.png

doc/images/$(TOP_CONFIG)_routed.png: $(TOP)/route/route.odb $(TOP_PAIR_LEF) flow/top/picture.py
	@mkdir -p $(@D)
	@$(PICTURE_RUN) flow/top/picture.py -rd routed=$(TOP)/route/route.def \
	    -rd lefs="$(TOP_LEFS)" -rd png=$@

# The placed top before the tree, for the run records:
#   make ARRANGEMENT=2x2 picture-top-placed
.PHONY: picture-top-placed
picture-top-placed: doc/images/$(TOP_CONFIG)_placed.png

doc/images/$(TOP_CONFIG)_placed.png: $(TOP)/place/place.odb $(TOP_PAIR_LEF) flow/top/picture.py
	@mkdir -p $(@D)
	@$(PICTURE_RUN) flow/top/picture.py -rd routed=$(TOP)/place/place.def \
	    -rd lefs="$(TOP_LEFS)" -rd png=$@

# The dsp_clk tree from its pin, drawn as lines from each driver to its
# loads over the spine.
doc/images/$(TOP_CONFIG)_clock_tree.png: $(TOP)/route/route.odb $(TOP_PAIR_LEF) flow/top/clock_picture.py
	@mkdir -p $(@D)
	@$(PICTURE_RUN) flow/top/clock_picture.py -rd routed=$(TOP)/route/route.def \
	    -rd lef=$(TOP_PAIR_LEF) -rd png=$@

# --------------------------------------------------------------------------
# Flat checks
# --------------------------------------------------------------------------
# Timing across the hierarchy, dsp_clk insertion and skew across the top
# and the partitions, and the partition's utilization. Each reads the
# final netlist and parasitics of both levels.
include tools/checks_timing.mk

.PHONY: flat-timing clock-check utilization top-checks \
        flat-timing-fails clock-check-fails utilization-fails
CHECK_SDC          ?=

CHECKS             := $(FLOW)/checks/top$(TOP_SUFFIX)
CHECK_TOP_NETLIST  ?= $(HANDOFF)/blw_top.v
CHECK_TOP_SPEF     ?= $(HANDOFF)/blw_top_CORNER.spef
CHECK_PAIR_NETLIST ?= $(HANDOFF)/blw_pair.v
CHECK_PAIR_SPEF    ?= $(HANDOFF)/blw_pair_CORNER.spef
CHECK_PAIR_ODB     ?= $(PAIR)/route/route.odb
CHECK_TOP_DEF      ?= $(TOP)/route/route.def
CHECK_INPUTS        = $(HANDOFF)/blw_top.v $(HANDOFF)/blw_pair.v $(TOP_PAIR_FINAL)/blw_pair.lef \
                      $(foreach corner,slow fast,$(HANDOFF)/blw_top_$(corner).spef $(HANDOFF)/blw_pair_$(corner).spef)

# The checks read the hand-off netlists and each corner's parasitics of
# both levels. In a SPEF path the word CORNER stands for the corner's name
# as CHECK_CORNER_slow and CHECK_CORNER_fast give it. Sign-off's netlists
# and parasitics are read with, for example,
#   make flat-timing clock-check \
#     CHECK_CORNER_slow=slow_1p08V_125C CHECK_CORNER_fast=fast_1p32V_m40C \
#     CHECK_TOP_NETLIST=build/signoff/blw_top/layout/final.v \
#     CHECK_TOP_SPEF=build/signoff/blw_top/parasitics/CORNER.spef \
#     CHECK_PAIR_NETLIST=build/signoff/blw_pair/layout/final.v \
#     CHECK_PAIR_SPEF=build/signoff/blw_pair/parasitics/CORNER.spef
CHECK_CORNER_slow  := slow
CHECK_CORNER_fast  := fast

# $(1) is the script, $(2) the corner, $(3) the mode, $(4) the partition's
# parasitics and $(5) the log's name. A failing check leaves its log.
define flat_check
@mkdir -p $(CHECKS)
@CHECK_CORNER=$(2) CHECK_MODE=$(3) CHECK_PAIR_SPEF=$(subst CORNER,$(CHECK_CORNER_$(2)),$(4)) \
    CHECK_OUT=$(CHECKS)/$(dir $(5)) CHECK_THREADS=$(CHECK_THREADS) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
    CHECK_TOP_SPEF=$(subst CORNER,$(CHECK_CORNER_$(2)),$(CHECK_TOP_SPEF)) \
    CHECK_PAIR_NETLIST=$(CHECK_PAIR_NETLIST) CHECK_TOP_DEF=$(CHECK_TOP_DEF) CHECK_SDC=$(CHECK_SDC) \
    CHECK_ARRANGEMENT=$(ARRANGEMENT) \
    $(CHECK_TIMER) $(1) > $(CHECKS)/$(5).log 2>&1; status=$$?; \
    grep -E "^(PASS|FAIL|goal)|^Error" $(CHECKS)/$(5).log || echo "FAIL $(5): no verdict"; \
    test $$status -eq 0 && grep -q "^PASS" $(CHECKS)/$(5).log
endef

flat-timing: $(CHECK_INPUTS)
	@status=0; for mode in func shift capture; do for corner in slow fast; do \
	    $(MAKE) -s flat-timing-one MODE=$$mode CORNER=$$corner || status=1; done; done; exit $$status

.PHONY: flat-timing-one
flat-timing-one:
	$(call flat_check,scripts/flat_timing.tcl,$(CORNER),$(MODE),$(CHECK_PAIR_SPEF),flat_$(MODE)_$(CORNER))

# dsp_clk in functional mode against its limits and goals, and scan_clk
# in shift as figures. The reports give every sink group and the paths to
# the latest and the earliest sink.
clock-check: $(CHECK_INPUTS) $(CHECK_TOP_DEF)
	@status=0; for mode in func shift; do for corner in slow fast; do \
	    $(MAKE) -s clock-check-one MODE=$$mode CORNER=$$corner || status=1; done; done; \
	for corner in slow fast; do sed -n '/^group/,/insertion/p' $(CHECKS)/clock_func_$$corner.rpt; done; \
	exit $$status

.PHONY: clock-check-one
clock-check-one:
	$(call flat_check,scripts/clock_check.tcl,$(CORNER),$(MODE),$(CHECK_PAIR_SPEF),clock_$(MODE)_$(CORNER))

utilization: $(CHECK_PAIR_ODB)
	@mkdir -p $(CHECKS)
	@CHECK_PAIR_ODB=$< $(CHECK_TIMER) scripts/utilization.tcl > $(CHECKS)/utilization.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|cells)|^Error" $(CHECKS)/utilization.log; exit $$status

top-checks:
	@status=0; for check in flat-timing clock-check utilization; do \
	    $(MAKE) -s $$check || status=1; done; exit $$status

# --------------------------------------------------------------------------
# Each check on a spoiled input
# --------------------------------------------------------------------------
# The partition's parasitics eight times heavier must fail flat timing
# and the clock check, and six points of cells added must fail the
# utilization check. Each target fails if its check passes.
$(CHECKS)/bad/blw_pair_heavier.spef: $(TOP_PAIR_FINAL)/blw_pair.lef tests/cases/spef_heavier.tcl
	@mkdir -p $(@D)
	@$(CHECK_TCLSH) tests/cases/spef_heavier.tcl $(subst CORNER,$(CHECK_CORNER_slow),$(CHECK_PAIR_SPEF)) $@ 8

flat-timing-fails: $(CHECK_INPUTS) $(CHECKS)/bad/blw_pair_heavier.spef
	@if $(MAKE) -s flat-timing-bad; then \
	    echo "flat timing passed on a partition with heavier parasitics"; exit 1; \
	else echo "flat timing failed on a partition with heavier parasitics, as it must"; fi

.PHONY: flat-timing-bad
flat-timing-bad:
	$(call flat_check,scripts/flat_timing.tcl,slow,func,$(CHECKS)/bad/blw_pair_heavier.spef,bad/flat_func_slow)

# In capture the check must also fail on constraints that remove the
# resets' hold check, as shift does, since removal then goes unchecked.
$(CHECKS)/bad/blw_top.capture.sdc: constraints/blw_top.capture.sdc
	@mkdir -p $(@D)
	@cp $< $@
	@echo "set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]" >> $@

.PHONY: flat-timing-capture-fails flat-timing-capture-bad
flat-timing-capture-fails: $(CHECK_INPUTS) $(CHECKS)/bad/blw_top.capture.sdc
	@if $(MAKE) -s flat-timing-capture-bad CHECK_SDC=$(CHECKS)/bad/blw_top.capture.sdc; then \
	    echo "flat timing passed capture with the resets' removal removed"; exit 1; \
	else echo "flat timing failed capture with the resets' removal removed, as it must"; fi

flat-timing-capture-bad:
	$(call flat_check,scripts/flat_timing.tcl,fast,capture,$(CHECK_PAIR_SPEF),bad/flat_capture_fast)

# The clock check must also fail on a top DEF without the west port
# registers, whose sinks then have no region.
$(CHECKS)/bad/blw_top_no_west.def: $(CHECK_TOP_DEF)
	@mkdir -p $(@D)
	@grep -v -e '- rx_sample_q' -e '- rx_valid_q' $< > $@

clock-check-fails: $(CHECK_INPUTS) $(CHECKS)/bad/blw_pair_heavier.spef $(CHECKS)/bad/blw_top_no_west.def
	@if $(MAKE) -s clock-check-bad; then \
	    echo "clock check passed on a partition with heavier parasitics"; exit 1; \
	else echo "clock check failed on a partition with heavier parasitics, as it must"; fi
	@if $(MAKE) -s clock-check-bad-def CHECK_TOP_DEF=$(CHECKS)/bad/blw_top_no_west.def; then \
	    echo "clock check passed on a top DEF without the west port registers"; exit 1; \
	else echo "clock check failed on a top DEF without the west port registers, as it must"; fi

.PHONY: clock-check-bad clock-check-bad-def
clock-check-bad:
	$(call flat_check,scripts/clock_check.tcl,slow,func,$(CHECKS)/bad/blw_pair_heavier.spef,bad/clock_slow)

clock-check-bad-def:
	$(call flat_check,scripts/clock_check.tcl,slow,func,$(CHECK_PAIR_SPEF),bad/clock_def_slow)

utilization-fails: $(CHECK_PAIR_ODB) tests/cases/utilization_spoil.tcl
	@mkdir -p $(CHECKS)/bad
	@FLOW_IN=$< FLOW_OUT=$(CHECKS)/bad $(CHECK_TIMER) tests/cases/utilization_spoil.tcl \
	    > $(CHECKS)/bad/utilization_spoil.log 2>&1 || { tail -5 $(CHECKS)/bad/utilization_spoil.log; exit 1; }
	@if CHECK_PAIR_ODB=$(CHECKS)/bad/utilization_spoil.odb $(CHECK_TIMER) scripts/utilization.tcl \
	    > $(CHECKS)/bad/utilization.log 2>&1; then \
	    echo "utilization check passed on a partition with cells added"; exit 1; \
	else grep -E "^FAIL" $(CHECKS)/bad/utilization.log | head -1; \
	    echo "utilization check failed on a partition with cells added, as it must"; fi
