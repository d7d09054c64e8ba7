# ==========================================================================
# pair_backend.mk : pair clock tree, routing, GDS and views
# ==========================================================================

PAIR_BACK_TCL := $(PAIR_TCL) flow/pair/backend_settings.tcl flow/pair/figures.tcl
PAIR_VIEWS    := $(PAIR)/views
PAIR_CORNERS  := slow fast

KLAYOUT       ?= klayout
KIT_PLATFORM   = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LIBS       = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PAIR_LEFS      = $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
                 $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
PAIR_LAYOUTS   = $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                 $(KIT_LIBS)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

.PHONY: cts-pair grt-pair route-pair gds-pair views-pair picture-pair pair

cts-pair:     $(PAIR)/cts/cts.odb
grt-pair:     $(PAIR)/grt/grt.odb
route-pair:   $(PAIR)/route/route.odb $(PAIR)/final/figures.rpt
gds-pair:     $(PAIR)/gds/blw_pair.gds
views-pair:   $(PAIR_VIEWS)/blw_pair.lef $(PAIR_VIEWS)/blw_pair.gds
picture-pair: doc/images/blw_pair_routed.png
pair:         route-pair gds-pair views-pair

# --------------------------------------------------------------------------
# Clock tree, global and detailed route
# --------------------------------------------------------------------------
# Each stage repairs and times both corners.
$(PAIR)/cts/inputs: $(PAIR)/place/place.odb flow/pair/cts.tcl $(PAIR_BACK_TCL) $(PAIR_SDC) FORCE
	$(stamp)
$(PAIR)/cts/cts.odb: $(PAIR)/cts/inputs
	$(call run_stage,flow/pair/cts.tcl,$(PAIR)/place/place.odb,$(PAIR_CORNERS))
	@cat $(@D)/figures.rpt | grep -E "^(wns|hold|insertion|skew|utilization)_?(slow|fast)?"

# Global route stops on overflow, so a detailed route starts only from a
# clean one.
$(PAIR)/grt/inputs: $(PAIR)/cts/cts.odb flow/pair/grt.tcl $(PAIR_BACK_TCL) $(PAIR_SDC) FORCE
	$(stamp)
$(PAIR)/grt/grt.odb: $(PAIR)/grt/inputs
	$(call run_stage,flow/pair/grt.tcl,$(PAIR)/cts/cts.odb,$(PAIR_CORNERS))
	@grep -E "GRT-9010|GRT-0018" $(@D)/log.txt || true
	@cat $(@D)/figures.rpt | grep -E "^(wns|hold|utilization)_?(slow|fast)?"

$(PAIR)/route/inputs: $(PAIR)/grt/grt.odb flow/pair/route.tcl $(PAIR_BACK_TCL) $(PAIR_SDC) FORCE
	$(stamp)
$(PAIR)/route/route.odb: $(PAIR)/route/inputs
	$(call run_stage,flow/pair/route.tcl,$(PAIR)/grt/grt.odb,$(PAIR_CORNERS))
	@grep -E "DRT-0199" $(@D)/log.txt | tail -1

# Extracted timing under the sign-off constraints.
$(PAIR)/final/inputs: $(PAIR)/route/route.odb flow/pair/final_report.tcl $(PAIR_BACK_TCL) $(PAIR_SDC) FORCE
	$(stamp)
$(PAIR)/final/figures.rpt: $(PAIR)/final/inputs
	$(call run_stage,flow/pair/final_report.tcl,$(PAIR)/route/route.odb,$(PAIR_CORNERS))
	@cat $@

# --------------------------------------------------------------------------
# GDS and picture
# --------------------------------------------------------------------------
$(PAIR)/gds/inputs: $(PAIR)/route/route.odb flow/pair/gds.py FORCE
	$(stamp)
$(PAIR)/gds/blw_pair.gds: $(PAIR)/gds/inputs
	@echo "stage $(@D)"
	@$(KLAYOUT) -zz -r flow/pair/gds.py -rd def=$(PAIR)/route/route.def -rd gds=$@ \
	    -rd lefs="$(PAIR_LEFS)" -rd layouts="$(PAIR_LAYOUTS)" -rd map=$(KIT_PLATFORM)/sg13g2.map \
	    > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	@tail -1 $(@D)/log.txt

# The committed picture is generated here from the routed DEF. Its labels
# are drawn by Qt, which needs the application that -z starts, so the
# offscreen platform stands in for a display.
PICTURE_RUN    = QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -r

doc/images/blw_pair_routed.png: $(PAIR)/route/route.odb flow/pair/picture.py
	@mkdir -p $(@D)
	@$(PICTURE_RUN) flow/pair/picture.py -rd routed=$(PAIR)/route/route.def \
	    -rd lefs="$(PAIR_LEFS)" -rd png=$@

# --------------------------------------------------------------------------
# Views for the top
# --------------------------------------------------------------------------
# One session a corner, so that each view keeps its own clock-to-output.
$(PAIR_VIEWS)/inputs: $(PAIR)/route/route.odb flow/pair/views.tcl $(PAIR_TCL) $(PAIR_SDC) $(RULE_FILES) FORCE
	$(stamp)
$(PAIR_VIEWS)/blw_pair_slow.lib $(PAIR_VIEWS)/blw_pair_typ.lib $(PAIR_VIEWS)/blw_pair_fast.lib \
$(PAIR_VIEWS)/blw_pair.v $(PAIR_VIEWS)/blw_pair_clock_slow.txt: $(PAIR_VIEWS)/blw_pair.lef ;
$(PAIR_VIEWS)/blw_pair.lef: $(PAIR_VIEWS)/inputs
	$(call run_stage,flow/pair/views.tcl,$(PAIR)/route/route.odb,fast)
	@mv $(@D)/log.txt $(@D)/log_fast.txt
	$(call run_stage,flow/pair/views.tcl,$(PAIR)/route/route.odb,typ)
	@mv $(@D)/log.txt $(@D)/log_typ.txt
	$(call run_stage,flow/pair/views.tcl,$(PAIR)/route/route.odb,slow)

$(PAIR_VIEWS)/blw_pair.gds: $(PAIR)/gds/blw_pair.gds
	@mkdir -p $(@D)
	@cp $< $@

# --------------------------------------------------------------------------
# Views against the partition
# --------------------------------------------------------------------------
# Port setup, hold and clock to output of each corner's view beside the
# routed partition's own, within 20 ps. The check must fail on the fast
# view set beside the slow partition.
VIEW_CHECKS   := $(PAIR_VIEWS)/check
VIEW_CORNERS  := slow typ fast

.PHONY: view-check view-check-fails

define view_side
@mkdir -p $(VIEW_CHECKS)
@VIEW_SIDE=$(1) VIEW_DIR=$(PAIR_VIEWS) VIEW_OUT=$(VIEW_CHECKS) FLOW_CORNERS=$(2) \
    FLOW_IN=$(PAIR)/route/route.odb FLOW_LEVEL=pair FLOW_DESIGN=blw_pair FLOW_SDC=$(PAIR_SDC) \
    FLOW_NETLIST=$(PAIR_VIEWS)/blw_pair.v FLOW_BLOCK_LEF= \
    $(PNR_RUN) scripts/view_check.tcl > $(VIEW_CHECKS)/$(1).$(2).log 2>&1 \
    || { tail -5 $(VIEW_CHECKS)/$(1).$(2).log; exit 1; }
endef

view-check: $(PAIR_VIEWS)/blw_pair.lef
	@status=0; for corner in $(VIEW_CORNERS); do \
	    $(MAKE) -s view-check-one CORNER=$$corner || status=1; done; exit $$status

.PHONY: view-check-one
view-check-one:
	$(call view_side,flat,$(CORNER))
	$(call view_side,view,$(CORNER))
	@echo "corner $(CORNER)"
	@python3 scripts/view_compare.py $(VIEW_CHECKS)/flat.$(CORNER).txt $(VIEW_CHECKS)/view.$(CORNER).txt 0.020 \
	    > $(VIEW_CHECKS)/compare.$(CORNER).txt; status=$$?; cat $(VIEW_CHECKS)/compare.$(CORNER).txt; exit $$status

view-check-fails: $(PAIR_VIEWS)/blw_pair.lef
	$(call view_side,flat,slow)
	$(call view_side,view,fast)
	@if python3 scripts/view_compare.py $(VIEW_CHECKS)/flat.slow.txt $(VIEW_CHECKS)/view.fast.txt 0.020 \
	    > $(VIEW_CHECKS)/fails.txt; then \
	    echo "view check passed the fast view against the slow partition"; exit 1; \
	else tail -1 $(VIEW_CHECKS)/fails.txt; echo "view check failed on the wrong corner's view, as it must"; fi
