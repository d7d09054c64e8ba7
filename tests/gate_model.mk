# ==========================================================================
# gate_model.mk : project clock gate model against the kit's cell
# ==========================================================================

GATE_MODEL_DIR  := build/checks/gate_model
GATE_MODEL_OWN  := tests/scan/sg13g2_slgcp_1.v
GATE_MODEL_TB   := tests/gate_model/blw_gate_model_tb.sv

.PHONY: gate-model gate-model-fails

# $(1) is the project's model and $(2) the folder. The model is renamed in
# a copy, so that it can stand beside the kit's cell of the same name, which
# is read from the kit itself. Only the closing PASS line passes.
define gate_model_check
mkdir -p $(2) \
    && sed 's/^module sg13g2_slgcp_1 /module blw_gate_model_own /' $(1) > $(2)/own_model.v \
    && grep -q '^module blw_gate_model_own ' $(2)/own_model.v \
    && printf '%s\n' $(CELL_MODELS) $(2)/own_model.v $(GATE_MODEL_TB) > $(2)/files.f \
    && $(call four_state_sim,$(2)/files.f,blw_gate_model_tb,$(2)/log.txt,,,) \
    && grep -q "^gate-model: PASS" $(2)/log.txt
endef

gate-model:
	@rm -rf $(GATE_MODEL_DIR)/own
	@if $(call gate_model_check,$(GATE_MODEL_OWN),$(GATE_MODEL_DIR)/own); then \
	    grep "^gate-model: [0-9]" $(GATE_MODEL_DIR)/own/log.txt; echo "gate-model: PASS"; \
	else \
	    grep -E "error|Error|gate-model:" $(GATE_MODEL_DIR)/own/log.txt | head -20; \
	    echo "gate-model: FAIL, see $(GATE_MODEL_DIR)/own/log.txt"; exit 1; \
	fi

# The check must fail on a copy of the model whose latch is open while the
# clock is high.
gate-model-fails:
	@rm -rf $(GATE_MODEL_DIR)/bad && mkdir -p $(GATE_MODEL_DIR)/bad/tests/scan
	@cp $(GATE_MODEL_OWN) $(GATE_MODEL_DIR)/bad/tests/scan/
	@patch -s -p1 -d $(GATE_MODEL_DIR)/bad < tests/cases/gate_model_open_high.patch
	@if $(call gate_model_check,$(GATE_MODEL_DIR)/bad/$(GATE_MODEL_OWN),$(GATE_MODEL_DIR)/bad/run); then \
	    echo "gate-model-fails: the check passed a latch open while the clock is high"; exit 1; \
	fi
	@grep -q "^gate-model: FAIL" $(GATE_MODEL_DIR)/bad/run/log.txt \
	    && grep -q "^gate-model: mismatch" $(GATE_MODEL_DIR)/bad/run/log.txt \
	    || { tail -20 $(GATE_MODEL_DIR)/bad/run/log.txt; echo "gate-model-fails: the check failed for another reason"; exit 1; }
	@grep -m 2 "^gate-model: mismatch" $(GATE_MODEL_DIR)/bad/run/log.txt
	@grep "^gate-model: [0-9]* rising" $(GATE_MODEL_DIR)/bad/run/log.txt
	@echo "gate-model-fails: the check failed on the wrong latch phase, as it must"
