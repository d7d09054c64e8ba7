# ==========================================================================
# tag_tear.mk : cfg_rst_n against the rst_n-only packet tag register
# ==========================================================================

TAG_TEAR_BUILD := build/checks/tag_tear
TAG_TEAR_BAD   := $(TAG_TEAR_BUILD)/bad

.PHONY: tag-tear-check tag-tear-check-fails

# $(1) is the folder of the RTL and $(2) the build folder. The run passes
# only on its closing PASS line, so a crash, a time-out or a missing
# verdict fails.
tag_tear_run = mkdir -p $(2) \
    && printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_RTL:rtl/%=$(1)/%) tests/tag_tear/blw_tag_tear_tb.sv > $(2)/files.f \
    && { timeout 300 $(call four_state_sim,$(2)/files.f,blw_tag_tear_tb,$(2)/log.txt,,,); \
         grep -q "^tag-tear: PASS" $(2)/log.txt; }

tag-tear-check:
	@if $(call tag_tear_run,rtl,$(TAG_TEAR_BUILD)/rtl); then \
	    grep "^tag-tear: " $(TAG_TEAR_BUILD)/rtl/log.txt; \
	else \
	    grep -E "ERROR|Error|tag-tear" $(TAG_TEAR_BUILD)/rtl/log.txt | head -30; \
	    echo "tag-tear: FAIL on the RTL, see $(TAG_TEAR_BUILD)/rtl/log.txt"; exit 1; \
	fi

# The check must fail on the decoder whose tag register counted packet
# starts: every scenario with a start byte waiting must fail with its
# moved bits listed, and the scenarios without one must still pass.
tag-tear-check-fails:
	@rm -rf $(TAG_TEAR_BAD) && mkdir -p $(TAG_TEAR_BAD) && cp -r rtl $(TAG_TEAR_BAD)/rtl
	@patch -s -p1 -d $(TAG_TEAR_BAD) < tests/cases/tag_tear_begin_count.patch
	@if $(call tag_tear_run,$(TAG_TEAR_BAD)/rtl,$(TAG_TEAR_BAD)); then \
	    echo "tag-tear-check-fails: the check passed a tag register that counts packet starts"; exit 1; \
	fi
	@log=$(TAG_TEAR_BAD)/log.txt; \
	if ! grep -q "^tag-tear: FAIL$$" $$log \
	    || [ $$(grep -c "^tag-tear: start byte in .*taken as unknown.*, FAIL, " $$log) -ne 12 ] \
	    || [ $$(grep -c "^tag-tear: no start byte, .*no bit moved.*: pass$$" $$log) -ne 2 ]; then \
	    grep -E "ERROR|Error|tag-tear" $$log | head -30; \
	    echo "tag-tear-check-fails: the check failed for another reason, or gave no verdict"; exit 1; \
	fi
	@grep "^tag-tear: " $(TAG_TEAR_BAD)/log.txt
	@echo "tag-tear-check-fails: the check failed on the torn tag count, as it must"
