# ==========================================================================
# stages.mk : synthesis and layout stages of the pair and the top
# ==========================================================================

FLOW        := build/flow
PAIR        := $(FLOW)/pair
THREADS     ?= 8

# The top's arrangement: row builds blw_top, the four partitions in a row
# under a spine on the north edge, and 2x2 the derivative blw_top_2x2, the
# partitions two by two about a spine across the middle. Both are the cell
# blw_top from the same synthesized netlist; each lays out, hands off and
# checks in folders of its own.
ARRANGEMENT ?= row
ifeq ($(filter row 2x2,$(ARRANGEMENT)),)
$(error ARRANGEMENT must be row or 2x2)
endif
TOP_SUFFIX  := $(if $(filter 2x2,$(ARRANGEMENT)),_2x2)
TOP         := $(FLOW)/top$(TOP_SUFFIX)
TOP_SYNTH   := $(FLOW)/top/synth
TOP_CONFIG  := blw_top$(TOP_SUFFIX)
HANDOFF     := build/handoff$(TOP_SUFFIX)
TOP_PIN_ORDER_row := flow/handoff/release_1_1/blw_top_pins.csv
TOP_PIN_ORDER_2x2 := flow/handoff/release_1_7/blw_top_2x2_pins.csv
TOP_PIN_ORDER     := $(TOP_PIN_ORDER_$(ARRANGEMENT))

RTL         := $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

PAIR_SDC    := constraints/blw_pair.func.sdc
TOP_SDC     := constraints/blw_top.func.sdc
PAIR_TCL    := flow/setup.tcl flow/pair/settings.tcl flow/pin_order.tcl flow/handoff/release_1_8/blw_pair_pins.csv
TOP_TCL     := flow/setup.tcl flow/top/settings.tcl flow/pin_order.tcl \
               $(if $(filter row,$(ARRANGEMENT)),$(TOP_PIN_ORDER)) \
               $(FLOW)/pair/abstract/blw_pair.lef \
               $(FLOW)/pair/abstract/blw_pair_slow.lib
SCAN_TCL    := flow/scan_swap.tcl
STITCH_TCL  := flow/scan_stitch.tcl
SPARES_TCL  := flow/spares.tcl flow/spare_island.tcl
REPORT_TCL  := flow/report.tcl

export FLOW_THREADS        := $(THREADS)
export FLOW_CORNERS        := slow
export FLOW_BLOCK_LEF      :=
export FLOW_BLOCK_LIB_slow :=
export FLOW_BLOCK_LIB_fast :=

$(PAIR)/%: export FLOW_LEVEL   = pair
$(PAIR)/%: export FLOW_DESIGN  = blw_pair
$(PAIR)/%: export FLOW_SDC     = $(PAIR_SDC)
$(PAIR)/%: export FLOW_NETLIST = $(PAIR)/synth/blw_pair.v

# A stage of the top passes its own values to the pair stages that it
# needs, so the pair's are set here.
$(PAIR)/%: export FLOW_THREADS        = $(THREADS)
$(PAIR)/%: export FLOW_BLOCK_LEF      =
$(PAIR)/%: export FLOW_BLOCK_LIB_slow =
$(PAIR)/%: export FLOW_BLOCK_LIB_fast =
$(TOP)/%:  export FLOW_LEVEL   = top
$(TOP)/%:  export FLOW_DESIGN  = blw_top
$(TOP)/%:  export FLOW_SDC     = $(TOP_SDC)
$(TOP)/%:  export FLOW_NETLIST = $(TOP_SYNTH)/blw_top.v
$(TOP)/%:  export FLOW_BLOCK_LEF      = $(PAIR)/abstract/blw_pair.lef
$(TOP)/%:  export FLOW_BLOCK_LIB_slow = $(PAIR)/abstract/blw_pair_slow.lib
$(TOP)/%:  export FLOW_ARRANGEMENT    = $(ARRANGEMENT)

# The derivative's stages read the top's synthesized netlist, whose
# folder is then outside its own.
$(TOP_SYNTH)/%: export FLOW_LEVEL   = top
$(TOP_SYNTH)/%: export FLOW_DESIGN  = blw_top
$(TOP_SYNTH)/%: export FLOW_SDC     = $(TOP_SDC)

.DELETE_ON_ERROR:
.PHONY: FORCE synth-pair floorplan-pair global-pair place-pair abstract-pair \
        synth-top floorplan-top global-top place-top ci-place check-floorplan \
        check-floorplan-top check-floorplan-fails ci-place-top equiv-pair equiv-top ci-place-fails

# --------------------------------------------------------------------------
# Extraction rules of each corner
# --------------------------------------------------------------------------
# The platform's rules are nominal. Slow and fast take its capacitance
# times 1.12 and 0.88, the maximum and minimum RC at which sign-off times
# those corners, and typical takes it as it is.
RULES            := $(FLOW)/rules
NOMINAL_RULES     = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
RULES_FACTOR_slow := 1.12
RULES_FACTOR_typ  := 1.0
RULES_FACTOR_fast := 0.88
RULE_FILES        := $(RULES)/slow.rules $(RULES)/typ.rules $(RULES)/fast.rules
export FLOW_RULES := $(RULES)

$(RULE_FILES): $(RULES)/%.rules: flow/corner_rules.tcl
	@mkdir -p $(@D)
	@tclsh $< $(NOMINAL_RULES) $@ $(RULES_FACTOR_$*)

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------
# A stage depends on a list of the hashes of all it reads. The list is
# rewritten only when a hash changes, so a stage reruns on content alone,
# never because a file was touched or rebuilt the same.
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.tmp
@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi
endef

# A layout stage: $(1) is its script, $(2) the checkpoint that it reads and
# $(3) the corners, if not the slow one alone.
define run_stage
@echo "stage $(@D) $(3)"
@FLOW_IN=$(2) FLOW_OUT=$(@D) FLOW_CORNERS="$(or $(3),$(FLOW_CORNERS))" \
    $(PNR_RUN) $(1) > $(@D)/log.txt 2>&1 || { tail -40 $(@D)/log.txt; exit 1; }
endef

# Synthesis of one level: $(1) is the module and $(2) the black box or -.
define run_synth
@echo "stage $(@D)"
@rm -rf $(@D)/stages
@$(SYNTH) $(SYNTH_SCRIPT) $(1) $(@D) $(FLOW_SDC) $(2) $(THREADS) $(RTL) \
    > $(@D)/log.txt 2>&1 || { tail -40 $(@D)/log.txt; exit 1; }
@grep -E "FLOW-040" $(@D)/log.txt
@grep -E "^(logic|registers)" $(@D)/counts.rpt
endef

# --------------------------------------------------------------------------
# Pair partition
# --------------------------------------------------------------------------
synth-pair:     $(PAIR)/synth/blw_pair.v
floorplan-pair: $(PAIR)/floorplan/floorplan.odb
global-pair:    $(PAIR)/global/global.odb
place-pair:     $(PAIR)/place/place.odb $(PAIR)/report/timing.rpt
abstract-pair:  $(PAIR)/abstract/blw_pair.lef

$(PAIR)/synth/inputs: $(RTL) $(SYNTH_SCRIPT) $(PAIR_SDC) FORCE
	$(stamp)
$(PAIR)/synth/blw_pair.v: $(PAIR)/synth/inputs
	$(call run_synth,blw_pair,-)

$(PAIR)/floorplan/inputs: $(PAIR)/synth/blw_pair.v flow/pair/floorplan.tcl $(PAIR_TCL) $(PAIR_SDC) FORCE
	$(stamp)
$(PAIR)/floorplan/floorplan.odb: $(PAIR)/floorplan/inputs
	$(call run_stage,flow/pair/floorplan.tcl,)

$(PAIR)/scan/inputs: $(PAIR)/floorplan/floorplan.odb $(SCAN_TCL) $(PAIR_TCL) $(PAIR_SDC) FORCE
	$(stamp)
$(PAIR)/scan/scan.odb: $(PAIR)/scan/inputs
	$(call run_stage,$(SCAN_TCL),$(PAIR)/floorplan/floorplan.odb)

$(PAIR)/pdn/inputs: $(PAIR)/scan/scan.odb flow/pair/pdn.tcl $(PAIR_TCL) $(PAIR_SDC) FORCE
	$(stamp)
$(PAIR)/pdn/pdn.odb: $(PAIR)/pdn/inputs
	$(call run_stage,flow/pair/pdn.tcl,$(PAIR)/scan/scan.odb)

$(PAIR)/global/inputs: $(PAIR)/pdn/pdn.odb flow/pair/global.tcl $(PAIR_TCL) $(PAIR_SDC) FORCE
	$(stamp)
$(PAIR)/global/global.odb: $(PAIR)/global/inputs
	$(call run_stage,flow/pair/global.tcl,$(PAIR)/pdn/pdn.odb)

$(PAIR)/spares/inputs: $(PAIR)/global/global.odb $(SPARES_TCL) $(PAIR_TCL) $(PAIR_SDC) FORCE
	$(stamp)
$(PAIR)/spares/spares.odb: $(PAIR)/spares/inputs
	$(call run_stage,flow/spares.tcl,$(PAIR)/global/global.odb)
	@grep -E "^spares: [0-9]+ islands" $(@D)/log.txt

$(PAIR)/stitch/inputs: $(PAIR)/spares/spares.odb $(STITCH_TCL) $(PAIR_TCL) $(PAIR_SDC) FORCE
	$(stamp)
$(PAIR)/stitch/stitch.odb: $(PAIR)/stitch/inputs
	$(call run_stage,$(STITCH_TCL),$(PAIR)/spares/spares.odb)

$(PAIR)/place/inputs: $(PAIR)/stitch/stitch.odb flow/pair/place.tcl $(PAIR_TCL) $(PAIR_SDC) FORCE
	$(stamp)
$(PAIR)/place/place.odb: $(PAIR)/place/inputs
	$(call run_stage,flow/pair/place.tcl,$(PAIR)/stitch/stitch.odb)

$(PAIR)/report/inputs: $(PAIR)/place/place.odb $(REPORT_TCL) $(PAIR_TCL) $(PAIR_SDC) FORCE
	$(stamp)
$(PAIR)/report/timing.rpt: $(PAIR)/report/inputs
	$(call run_stage,$(REPORT_TCL),$(PAIR)/place/place.odb)
	@grep -E "^(wns|tns|hold|utilization|row_density)" $@

$(PAIR)/abstract/inputs: $(PAIR)/place/place.odb flow/pair/abstract.tcl $(PAIR_TCL) $(PAIR_SDC) FORCE
	$(stamp)
$(PAIR)/abstract/blw_pair_slow.lib: $(PAIR)/abstract/blw_pair.lef ;
$(PAIR)/abstract/blw_pair.lef: $(PAIR)/abstract/inputs
	$(call run_stage,flow/pair/abstract.tcl,$(PAIR)/place/place.odb)
	@mv $(@D)/log.txt $(@D)/log_slow.txt
	$(call run_stage,flow/pair/abstract.tcl,$(PAIR)/place/place.odb,typ)
	@mv $(@D)/log.txt $(@D)/log_typ.txt
	$(call run_stage,flow/pair/abstract.tcl,$(PAIR)/place/place.odb,fast)

# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------
synth-top:     $(TOP_SYNTH)/blw_top.v
floorplan-top: $(TOP)/floorplan/floorplan.odb
global-top:    $(TOP)/global/global.odb
place-top:     $(TOP)/place/place.odb $(TOP)/report/timing.rpt

$(TOP_SYNTH)/inputs: $(RTL) $(SYNTH_SCRIPT) $(TOP_SDC) FORCE
	$(stamp)
$(TOP_SYNTH)/blw_top.v: $(TOP_SYNTH)/inputs
	$(call run_synth,blw_top,blw_pair)

$(TOP)/floorplan/inputs: $(TOP_SYNTH)/blw_top.v flow/top/floorplan.tcl $(TOP_TCL) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/floorplan/floorplan.odb: $(TOP)/floorplan/inputs
	$(call run_stage,flow/top/floorplan.tcl,)

$(TOP)/scan/inputs: $(TOP)/floorplan/floorplan.odb $(SCAN_TCL) $(TOP_TCL) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/scan/scan.odb: $(TOP)/scan/inputs
	$(call run_stage,$(SCAN_TCL),$(TOP)/floorplan/floorplan.odb)

$(TOP)/pdn/inputs: $(TOP)/scan/scan.odb flow/top/pdn.tcl $(TOP_TCL) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/pdn/pdn.odb: $(TOP)/pdn/inputs
	$(call run_stage,flow/top/pdn.tcl,$(TOP)/scan/scan.odb)

$(TOP)/global/inputs: $(TOP)/pdn/pdn.odb flow/top/global.tcl $(TOP_TCL) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/global/global.odb: $(TOP)/global/inputs
	$(call run_stage,flow/top/global.tcl,$(TOP)/pdn/pdn.odb)

$(TOP)/spares/inputs: $(TOP)/global/global.odb $(SPARES_TCL) $(TOP_TCL) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/spares/spares.odb: $(TOP)/spares/inputs
	$(call run_stage,flow/spares.tcl,$(TOP)/global/global.odb)
	@grep -E "^spares: [0-9]+ islands" $(@D)/log.txt

$(TOP)/stitch/inputs: $(TOP)/spares/spares.odb $(STITCH_TCL) $(TOP_TCL) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/stitch/stitch.odb: $(TOP)/stitch/inputs
	$(call run_stage,$(STITCH_TCL),$(TOP)/spares/spares.odb)

$(TOP)/place/inputs: $(TOP)/stitch/stitch.odb flow/top/place.tcl $(TOP_TCL) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/place/place.odb: $(TOP)/place/inputs
	$(call run_stage,flow/top/place.tcl,$(TOP)/stitch/stitch.odb)

$(TOP)/report/inputs: $(TOP)/place/place.odb $(REPORT_TCL) $(TOP_TCL) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/report/timing.rpt: $(TOP)/report/inputs
	$(call run_stage,$(REPORT_TCL),$(TOP)/place/place.odb)
	@grep -E "^(wns|tns|hold|utilization|row_density)" $@

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
# $(1) is the check script, $(2) the checkpoint, $(3) the level, $(4) the
# constraints and $(5) the log's name. The top reads the pair's views and
# its arrangement. The pair takes the row, because its check derives the
# aspect of blw_top's die from its own outline.
TOP_VIEWS := FLOW_BLOCK_LIB_slow=$(PAIR)/abstract/blw_pair_slow.lib

define run_check
@mkdir -p $(FLOW)/checks
@$(if $(filter top,$(3)),$(TOP_VIEWS)) FLOW_ARRANGEMENT=$(if $(filter top,$(3)),$(ARRANGEMENT),row) \
    FLOW_IN=$(2) FLOW_LEVEL=$(3) FLOW_DESIGN=blw_$(3) FLOW_SDC=$(4) \
    $(PNR_RUN) $(1) > $(FLOW)/checks/$(5).txt 2>&1 \
    || { grep -E "^(FAIL|Error)|ERROR" $(FLOW)/checks/$(5).txt; exit 1; }
@tail -1 $(FLOW)/checks/$(5).txt
endef

# The partition through global placement, with its constraints in every
# mode, its SRAMs and its supplies checked.
ci-place: $(PAIR)/global/global.odb
	$(call run_check,scripts/check_placed.tcl,$(PAIR)/global/global.odb,pair,$(PAIR_SDC),pair_func)
	$(call run_check,scripts/check_placed.tcl,$(PAIR)/global/global.odb,pair,constraints/blw_pair.shift.sdc,pair_shift)
	$(call run_check,scripts/check_placed.tcl,$(PAIR)/global/global.odb,pair,constraints/blw_pair.capture.sdc,pair_capture)

ci-place-top: $(TOP)/global/global.odb
	$(call run_check,scripts/check_placed.tcl,$(TOP)/global/global.odb,top,$(TOP_SDC),top_func)
	$(call run_check,scripts/check_placed.tcl,$(TOP)/global/global.odb,top,constraints/blw_top.shift.sdc,top_shift)
	$(call run_check,scripts/check_placed.tcl,$(TOP)/global/global.odb,top,constraints/blw_top.capture.sdc,top_capture)

# The last netlist of the CI flow, spares included, against the RTL, with
# scan_en at 0.
equiv-pair: $(PAIR)/place/place.odb
	@mkdir -p $(FLOW)/equiv/pair
	@FLOW_IN=$< FLOW_OUT=$(FLOW)/equiv/pair $(PNR_RUN) flow/write_netlist.tcl > $(FLOW)/equiv/pair/write.log 2>&1
	@$(EQUIV) blw_pair $(FLOW)/equiv/pair/netlist.v $(FLOW)/equiv/pair/check pclk - $(RTL)

equiv-top: $(TOP)/global/global.odb
	@mkdir -p $(FLOW)/equiv/top
	@FLOW_IN=$< FLOW_OUT=$(FLOW)/equiv/top $(PNR_RUN) flow/write_netlist.tcl > $(FLOW)/equiv/top/write.log 2>&1
	@$(EQUIV) blw_top $(FLOW)/equiv/top/netlist.v $(FLOW)/equiv/top/check \
	    dsp_clk,cfg_clk,ref_clk blw_pair $(RTL)

check-floorplan: $(PAIR)/place/place.odb
	$(call run_check,scripts/check_floorplan.tcl,$(PAIR)/place/place.odb,pair,$(PAIR_SDC),pair_floorplan)

check-floorplan-top: $(TOP)/place/place.odb
	$(call run_check,scripts/check_floorplan.tcl,$(TOP)/place/place.odb,top,$(TOP_SDC),top$(TOP_SUFFIX)_floorplan)

# The floorplan check must fail on a spoiled copy of the placed pair.
check-floorplan-fails: $(PAIR)/place/place.odb
	@mkdir -p $(FLOW)/checks/bad
	@FLOW_IN=$(PAIR)/place/place.odb FLOW_OUT=$(FLOW)/checks/bad \
	    $(PNR_RUN) tests/cases/floorplan_bad.tcl > $(FLOW)/checks/bad/spoil.txt 2>&1
	@if FLOW_IN=$(FLOW)/checks/bad/floorplan_bad.odb FLOW_LEVEL=pair FLOW_DESIGN=blw_pair \
	    FLOW_SDC=$(PAIR_SDC) FLOW_SETTINGS=tests/cases/floorplan_bad_settings.tcl \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(FLOW)/checks/bad/check.txt 2>&1; \
	then echo "check_floorplan passed a spoiled floorplan"; exit 1; \
	else grep -c "^FAIL" $(FLOW)/checks/bad/check.txt | sed 's/^/check_floorplan: failures on the spoiled floorplan: /'; fi

.PHONY: check-floorplan-2x2-fails check-floorplan-stitch ci-floorplan-2x2

# The floorplan check must fail on a spoiled copy of the placed derivative,
# on every line listed for its spoils. Run from the row, it builds the
# derivative.
ifeq ($(ARRANGEMENT),2x2)
check-floorplan-2x2-fails: $(TOP)/place/place.odb
	@mkdir -p $(FLOW)/checks/bad_2x2
	@FLOW_IN=$(TOP)/place/place.odb FLOW_OUT=$(FLOW)/checks/bad_2x2 \
	    $(PNR_RUN) tests/cases/floorplan_2x2_bad.tcl > $(FLOW)/checks/bad_2x2/spoil.txt 2>&1
	@if $(TOP_VIEWS) FLOW_ARRANGEMENT=2x2 FLOW_IN=$(FLOW)/checks/bad_2x2/floorplan_2x2_bad.odb \
	    FLOW_LEVEL=top FLOW_DESIGN=blw_top FLOW_SDC=$(TOP_SDC) \
	    FLOW_SETTINGS=tests/cases/floorplan_2x2_bad_settings.tcl \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(FLOW)/checks/bad_2x2/check.txt 2>&1; \
	then echo "check_floorplan passed a spoiled derivative"; exit 1; fi
	@missed=0; while read -r line; do \
	    case "$$line" in ""|"#"*) continue ;; esac; \
	    grep -qF -- "$$line" $(FLOW)/checks/bad_2x2/check.txt \
	        || { echo "check_floorplan missed: $$line"; missed=1; }; \
	done < tests/cases/floorplan_2x2_bad.expected; test $$missed = 0
	@grep -c "^FAIL" $(FLOW)/checks/bad_2x2/check.txt \
	    | sed 's/^/check_floorplan: failures on the spoiled derivative: /'
else
check-floorplan-2x2-fails:
	@$(MAKE) --no-print-directory ARRANGEMENT=2x2 $@
endif

# The floorplan check on the stitched placement, the first checkpoint
# that holds the chains. CI runs it on the derivative, placed on the
# pair's placed abstract because CI does not route the pair.
check-floorplan-stitch: $(TOP)/stitch/stitch.odb
	$(call run_check,scripts/check_floorplan.tcl,$(TOP)/stitch/stitch.odb,top,$(TOP_SDC),top$(TOP_SUFFIX)_stitch_floorplan)

ci-floorplan-2x2:
	@$(MAKE) --no-print-directory ARRANGEMENT=2x2 TOP_PAIR_VIEWS=$(PAIR)/abstract check-floorplan-stitch

# The CI check must fail on a spoiled copy of the pair's global placement.
ci-place-fails: $(PAIR)/global/global.odb
	@mkdir -p $(FLOW)/checks/bad
	@FLOW_IN=$(PAIR)/global/global.odb FLOW_OUT=$(FLOW)/checks/bad \
	    $(PNR_RUN) tests/cases/placed_bad.tcl > $(FLOW)/checks/bad/spoil_placed.txt 2>&1
	@if FLOW_IN=$(FLOW)/checks/bad/placed_bad.odb FLOW_LEVEL=pair FLOW_DESIGN=blw_pair \
	    FLOW_SDC=tests/cases/placed_bad_constraints.sdc \
	    $(PNR_RUN) scripts/check_placed.tcl > $(FLOW)/checks/bad/check_placed.txt 2>&1; \
	then echo "check_placed passed a spoiled placement"; exit 1; \
	else grep -c "^FAIL" $(FLOW)/checks/bad/check_placed.txt | sed 's/^/check_placed: failures on the spoiled placement: /'; fi
