# ==========================================================================
# checks.mk : four-state reset and scan shift checks
# ==========================================================================

CHECK_BUILD  := build/checks$(TOP_SUFFIX)
LEVEL        ?= pair
SCAN_STAGE   ?= stitch

KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS  := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS  := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
CELL_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_RTL    := $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

.PHONY: xprop xprop-fails scan-sim scan-sim-fails

# --------------------------------------------------------------------------
# Four-state reset check
# --------------------------------------------------------------------------
# NETLIST, if given, lists the top's netlist and the pair's, which then
# stand in for the RTL. A run passes only on its closing PASS line, so a
# crash or an early end fails.
XPROP_DIR    := $(CHECK_BUILD)/xprop/$(if $(NETLIST),netlist,rtl)
XPROP_BAD    := $(CHECK_BUILD)/xprop/bad

# $(1) is the folder and $(2) the design files.
xprop_check = mkdir -p $(1) \
    && printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(2) tests/xprop/blw_xprop_tb.sv > $(1)/files.f \
    && $(call four_state_sim,$(1)/files.f,blw_xprop_tb,$(1)/log.txt,,,) \
    && grep -q "^xprop: PASS" $(1)/log.txt

xprop:
	@if $(call xprop_check,$(XPROP_DIR),$(or $(NETLIST),$(CHECK_RTL))); then \
	    grep "^xprop: [0-9]" $(XPROP_DIR)/log.txt; echo "xprop: PASS on $(or $(NETLIST),the RTL)"; \
	else \
	    grep -E "ERROR|Error|xprop:" $(XPROP_DIR)/log.txt | head -20; \
	    echo "xprop: FAIL on $(or $(NETLIST),the RTL), see $(XPROP_DIR)/log.txt"; exit 1; \
	fi

# The check must fail on a copy of the RTL with the patch applied.
xprop-fails:
	@rm -rf $(XPROP_BAD) && mkdir -p $(XPROP_BAD) && cp -r rtl $(XPROP_BAD)/rtl
	@patch -s -p1 -d $(XPROP_BAD) < tests/cases/xprop_unreset.patch
	@if $(call xprop_check,$(XPROP_BAD),$(addprefix $(XPROP_BAD)/,$(CHECK_RTL))); then \
	    echo "xprop-fails: the check passed a design with an unreset register"; exit 1; \
	fi
	@grep -q "xprop: out_valid unknown" $(XPROP_BAD)/log.txt \
	    || { tail -20 $(XPROP_BAD)/log.txt; echo "xprop-fails: the check failed, but not on out_valid"; exit 1; }
	@grep "^xprop: [0-9]" $(XPROP_BAD)/log.txt
	@echo "xprop-fails: the check failed on the unreset register, as it must"

# --------------------------------------------------------------------------
# Scan shift check
# --------------------------------------------------------------------------
# The netlists are written from the stitched checkpoints, or from a later
# stage with SCAN_STAGE. The top's simulation takes the pair's netlist of
# the same stage for all four partitions. Each netlist is shifted twice:
# in four states with the kit's cell models, and in two states from random
# register values with cell models made from Liberty.
SCAN_DIR     := $(CHECK_BUILD)/scan/$(SCAN_STAGE)
SCAN_MODELS  := $(CHECK_BUILD)/scan/sg13g2_liberty.v
SCAN_LIBRARY := $(SCAN_MODELS) tests/scan/sg13g2_slgcp_1.v $(SRAM_MODELS)
SCAN_NETLIST_pair := $(SCAN_DIR)/blw_pair.v
SCAN_NETLIST_top  := $(SCAN_DIR)/blw_top.v $(SCAN_DIR)/blw_pair.v

$(SCAN_MODELS): $(CELL_LIBERTY)
	@mkdir -p $(@D)
	@$(call liberty_models,$<,$@) > $(@D)/liberty_models.log 2>&1 \
	    || { tail -20 $(@D)/liberty_models.log; exit 1; }

# The top's netlist comes from the arrangement's own folder.
$(SCAN_DIR)/blw_top.v: $(TOP)/$(SCAN_STAGE)/$(SCAN_STAGE).odb tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	@CHECK_DB=$< CHECK_NETLIST=$@ $(PNR_RUN) tests/scan/write_netlist.tcl > $(@D)/blw_top.log 2>&1 \
	    || { tail -20 $(@D)/blw_top.log; exit 1; }

$(SCAN_DIR)/blw_pair.v: $(PAIR)/$(SCAN_STAGE)/$(SCAN_STAGE).odb tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	@CHECK_DB=$< CHECK_NETLIST=$@ $(PNR_RUN) tests/scan/write_netlist.tcl > $(@D)/blw_pair.log 2>&1 \
	    || { tail -20 $(@D)/blw_pair.log; exit 1; }

# $(1) is the level, $(2) the netlist files and $(3) the folder. The chains
# are traced first, and their lengths go into the testbench. Both runs go
# ahead even if the first fails, and both must pass.
scan_check = mkdir -p $(3) \
    && python3 tests/scan/scan_chains.py --top blw_$(1) $(addprefix --netlist ,$(2)) \
           $(addprefix --library ,$(SCAN_LIBRARY)) --header $(3)/chains.svh \
           --report $(3)/chains.txt > $(3)/chains.log \
    && printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(2) tests/scan/blw_scan_tb.sv > $(3)/four_state.f \
    && printf '%s\n' $(SCAN_LIBRARY) $(2) tests/scan/blw_scan_tb.sv > $(3)/two_state.f \
    && { $(call four_state_sim,$(3)/four_state.f,blw_scan_tb,$(3)/four_state.log,$(3),$(SCAN_DEFINES_$(1)),+seed=$(SEED)); \
         $(call two_state_build,$(3)/two_state.f,blw_scan_tb,$(3)/obj,$(3),$(SCAN_DEFINES_$(1))) > $(3)/build.log 2>&1 \
             && $(call two_state_run,$(3)/obj,blw_scan_tb,$(3)/two_state.log,+seed=$(SEED)); \
         grep -q "^scan: PASS" $(3)/four_state.log && grep -q "^scan: PASS" $(3)/two_state.log; }

SCAN_DEFINES_top := SCAN_TOP

# The failing lines of a scan check's logs
scan_failure = grep -h "FAIL" $(1)/chains.log 2>/dev/null; \
    for log in four_state two_state; do \
        if [ -f $(1)/$$log.log ] && ! grep -q "^scan: PASS" $(1)/$$log.log; then \
            echo "$$log:"; grep -E "^scan|rror" $(1)/$$log.log | tail -12; fi; done; \
    if [ -f $(1)/build.log ] && [ ! -f $(1)/two_state.log ]; then tail -12 $(1)/build.log; fi

scan-sim: $(SCAN_NETLIST_$(LEVEL)) $(SCAN_MODELS)
	$(if $(filter pair top,$(LEVEL)),,$(error LEVEL must be pair or top))
	@rm -f $(SCAN_DIR)/$(LEVEL)/*.log
	@if $(call scan_check,$(LEVEL),$(SCAN_NETLIST_$(LEVEL)),$(SCAN_DIR)/$(LEVEL)); then \
	    cat $(SCAN_DIR)/$(LEVEL)/chains.log; \
	    grep "^scan: PASS" $(SCAN_DIR)/$(LEVEL)/four_state.log | sed 's/^scan:/scan: four states,/'; \
	    grep "^scan: PASS" $(SCAN_DIR)/$(LEVEL)/two_state.log | sed 's/^scan:/scan: two states,/'; \
	else \
	    $(call scan_failure,$(SCAN_DIR)/$(LEVEL)); echo "scan: FAIL on $(LEVEL) at $(SCAN_STAGE)"; exit 1; \
	fi

# The check must fail on spoiled copies of the netlist: at the pair a cut
# chain and a flop that leaves shift, at the top pair resets that follow
# their registers in scan mode. $(1) is the fault, $(2) the file spoiled
# and $(3) the text that the failure must show in each log named in $(4).
SCAN_BAD     := $(SCAN_DIR)/bad

define scan_fault
@rm -rf $(SCAN_BAD)/$(1) && mkdir -p $(SCAN_BAD)/$(1)
@python3 tests/scan/scan_chains.py --top blw_$(LEVEL) $(addprefix --netlist ,$(SCAN_NETLIST_$(LEVEL))) \
    $(addprefix --library ,$(SCAN_LIBRARY)) --header $(SCAN_BAD)/good.svh \
    --report $(SCAN_BAD)/good.txt > $(SCAN_BAD)/good.log || { cat $(SCAN_BAD)/good.log; exit 1; }
@python3 tests/cases/scan_spoil.py $(1) $(SCAN_DIR)/$(2) $(SCAN_BAD)/good.txt $(SCAN_BAD)/$(1)/$(2)
@if $(call scan_check,$(LEVEL),$(patsubst $(SCAN_DIR)/$(2),$(SCAN_BAD)/$(1)/$(2),$(SCAN_NETLIST_$(LEVEL))),$(SCAN_BAD)/$(1)); then \
    echo "scan-sim-fails: the check passed a netlist with fault $(1)"; exit 1; \
fi
@for log in $(4); do \
    if grep -qE "$(3)" $(SCAN_BAD)/$(1)/$$log.log; then \
        grep -hE "$(3)" $(SCAN_BAD)/$(1)/$$log.log | tail -3 | sed "s/^/$$log: /"; \
    else \
        $(call scan_failure,$(SCAN_BAD)/$(1)); echo "scan-sim-fails: fault $(1) failed for another reason"; exit 1; \
    fi; done
@echo "scan-sim-fails: the check failed on fault $(1), as it must"
endef

scan-sim-fails: $(SCAN_NETLIST_$(LEVEL)) $(SCAN_MODELS)
	$(if $(filter pair top,$(LEVEL)),,$(error LEVEL must be pair or top))
ifeq ($(LEVEL),top)
	$(call scan_fault,reset,blw_top.v,a pair reset was low,four_state two_state)
else
	$(call scan_fault,cut,blw_pair.v,chain cut,chains)
	$(call scan_fault,hold,blw_pair.v,[1-9][0-9]* wrong,four_state two_state)
endif
