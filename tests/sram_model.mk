# ==========================================================================
# sram_model.mk : project SRAM model against the kit's
# ==========================================================================

SRAM_MODEL_DIR    := build/checks/sram_model
SRAM_MODEL_OWN    := tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
SRAM_MODEL_PKG    := tb/blw_sram_faults_pkg.sv
SRAM_MODEL_TB     := tests/sram_model/blw_sram_model_tb.sv
SRAM_MODEL_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODEL_SEEDS  ?= 1 2 3 4
SRAM_MODEL_CYCLES ?= 20000
SRAM_MODEL_FAULTS := stuck alias coupling

.PHONY: sram-model sram-model-fails

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------
# $(1) is the project's model and $(2) the folder. The kit's macro is
# renamed in a copy so that it can stand beside the project's model of the
# same name, and its core is read from the kit itself. The two-state build
# goes into $(2)/obj.
define sram_model_build
mkdir -p $(2) \
    && sed 's/^module RM_IHPSG13_2P_256x32_c2_bm_bist /module blw_sram_model_kit /' \
           $(SRAM_MODEL_KIT)/RM_IHPSG13_2P_256x32_c2_bm_bist.v > $(2)/kit_model.v \
    && grep -q '^module blw_sram_model_kit ' $(2)/kit_model.v \
    && printf '%s\n' $(SRAM_MODEL_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(2)/kit_model.v \
           $(SRAM_MODEL_PKG) $(1) $(SRAM_MODEL_TB) > $(2)/files.f \
    && { $(call two_state_build,$(2)/files.f,blw_sram_model_tb,$(2)/obj,,) > $(2)/build.log 2>&1 \
         || { grep -m 5 '%Error' $(2)/build.log; false; }; }
endef

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------
# $(1) is the folder, $(2) the run's name and $(3) its plusargs. The
# four-state run is compared from power-up. The two-state run starts from
# random words, so it writes every word before it compares (+settle). The
# verdict is the closing line, and a run without one has failed.
sram_model_four_state = $(call four_state_sim,$(1)/files.f,blw_sram_model_tb,$(1)/$(2).log,,,+cycles=$(SRAM_MODEL_CYCLES) $(3))
sram_model_two_state  = $(call two_state_run,$(1)/obj,blw_sram_model_tb,$(1)/$(2).log,+settle +cycles=$(SRAM_MODEL_CYCLES) $(3))

sram_model_verdict    = $$(grep -E '^sram-model: (PASS|FAIL)$$' $(1) | tail -1)

# Every seed in both simulators with no fault, and seed 1 with faults set
# on the other seven instances, must compare equal.
sram-model:
	@rm -rf $(SRAM_MODEL_DIR)/own
	@$(call sram_model_build,$(SRAM_MODEL_OWN),$(SRAM_MODEL_DIR)/own) \
	    || { echo "sram-model: FAIL, the models could not be built, see $(SRAM_MODEL_DIR)/own"; exit 1; }
	@failed=0; \
	for run in $(SRAM_MODEL_SEEDS:%=%,none) 1,elsewhere; do \
	    seed=$${run%,*}; fault=$${run#*,}; \
	    for states in four two; do \
	        log=$(SRAM_MODEL_DIR)/own/$${states}_$${seed}_$${fault}.log; \
	        if [ $$states = four ]; then \
	            $(call sram_model_four_state,$(SRAM_MODEL_DIR)/own,four_$${seed}_$${fault},+seed=$$seed +fault=$$fault); \
	        else \
	            $(call sram_model_two_state,$(SRAM_MODEL_DIR)/own,two_$${seed}_$${fault},+seed=$$seed +fault=$$fault); \
	        fi; \
	        verdict=$(call sram_model_verdict,$$log); \
	        echo "sram-model: $$states-state, seed $$seed, faults $$fault: $${verdict#sram-model: }," \
	             "$$(grep -o '[0-9]* outputs compared, [0-9]* of them unknown' $$log)," \
	             "$$(grep -o '[0-9]* mismatches' $$log)"; \
	        [ "$$verdict" = "sram-model: PASS" ] || { failed=1; grep -E 'error|Error|sram-model:' $$log | head -20; }; \
	    done; \
	done; \
	if [ $$failed = 0 ]; then echo "sram-model: PASS"; \
	else echo "sram-model: FAIL, see $(SRAM_MODEL_DIR)/own"; exit 1; fi

# --------------------------------------------------------------------------
# Failing cases
# --------------------------------------------------------------------------
# The comparison must fail in both simulators on a copy of the model whose
# write-through of port B returns the old word, and on the project's model
# with each kind of fault set on its own instance. A fault's mismatches
# must all lie in the words and bits that it may change, and its directed
# checks must pass.
sram-model-fails:
	@rm -rf $(SRAM_MODEL_DIR)/bad $(SRAM_MODEL_DIR)/faults && mkdir -p $(SRAM_MODEL_DIR)/bad/tb/sram
	@cp $(SRAM_MODEL_OWN) $(SRAM_MODEL_DIR)/bad/tb/sram/
	@patch -s -p1 -d $(SRAM_MODEL_DIR)/bad < tests/cases/sram_model_write_through.patch
	@$(call sram_model_build,$(SRAM_MODEL_DIR)/bad/$(SRAM_MODEL_OWN),$(SRAM_MODEL_DIR)/bad/run) \
	    || { echo "sram-model-fails: the patched model could not be built"; exit 1; }
	@$(call sram_model_build,$(SRAM_MODEL_OWN),$(SRAM_MODEL_DIR)/faults) \
	    || { echo "sram-model-fails: the models could not be built"; exit 1; }
	@failed=0; \
	for run in bad/run,none $(SRAM_MODEL_FAULTS:%=faults,%); do \
	    folder=$(SRAM_MODEL_DIR)/$${run%,*}; fault=$${run#*,}; \
	    for states in four two; do \
	        log=$$folder/$${states}_$${fault}.log; \
	        if [ $$states = four ]; then \
	            $(call sram_model_four_state,$$folder,four_$${fault},+seed=1 +fault=$$fault); \
	        else \
	            $(call sram_model_two_state,$$folder,two_$${fault},+seed=1 +fault=$$fault); \
	        fi; \
	        name=$$( [ $$fault = none ] && echo "write-through patch" || echo "$$fault fault" ); \
	        verdict=$(call sram_model_verdict,$$log); \
	        count=$$(grep -o '^sram-model: [0-9]* mismatches' $$log | grep -o '[0-9]*'); \
	        if [ "$$verdict" != "sram-model: FAIL" ] || [ "$${count:-0}" = 0 ] \
	           || { [ $$fault != none ] && ! grep -q '^sram-model: [0-9]* mismatches, 0 outside' $$log; } \
	           || ! grep -q '^sram-model: [0-9]* directed checks of the faults, 0 wrong' $$log; then \
	            failed=1; tail -8 $$log; echo "sram-model-fails: $$name, $$states-state: not failed as it must, see $$log"; \
	        else \
	            echo "sram-model-fails: $$name, $$states-state: $$count mismatches, $$(grep -m 1 -o 'port . after a read of ..: kit .*' $$log)"; \
	        fi; \
	    done; \
	done; \
	if [ $$failed = 0 ]; then echo "sram-model-fails: the comparison failed on every case, as it must"; \
	else exit 1; fi
