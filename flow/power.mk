# ==========================================================================
# power.mk : power and area baseline of a signed-off release
# ==========================================================================

POWER_OUT      := build/power
POWER_BAD      := $(POWER_OUT)/spoiled
POWER_PAIR_DIR ?= build/signoff/blw_pair

# The released top is the ECO'd one where its sign-off has a power folder.
POWER_TOP_DIR  ?= $(if $(wildcard build/signoff/blw_top_eco/power),build/signoff/blw_top_eco,build/signoff/blw_top)

.PHONY: power-baseline power-breakdown-fails

# The top's table lists each partition at 0 W, so the top takes the
# partition's figure from its own sign-off folder.
power-baseline:
	python3 scripts/power_breakdown.py $(POWER_PAIR_DIR) blw_pair $(POWER_OUT)
	python3 scripts/power_breakdown.py $(POWER_TOP_DIR) blw_top $(POWER_OUT) --partition $(POWER_PAIR_DIR)
	python3 scripts/aligner_hold_cells.py $(POWER_PAIR_DIR) $(POWER_OUT)

# --------------------------------------------------------------------------
# The scripts on spoiled copies of the partition's outputs
# --------------------------------------------------------------------------
# A copy links every input of the partition's folder and then spoils one.
# $(1) is the copy's name and $(2) the commands, run inside the copy.
POWER_SOURCE = $(abspath $(POWER_PAIR_DIR))

define power_copy
@rm -rf $(POWER_BAD)/$(1) && mkdir -p $(POWER_BAD)/$(1)/power
@for item in report.json activity layout; do \
    ln -s $(POWER_SOURCE)/$$item $(POWER_BAD)/$(1)/$$item; done
@for item in instances.tsv clocks.log; do \
    ln -s $(POWER_SOURCE)/power/$$item $(POWER_BAD)/$(1)/power/$$item; done
@cd $(POWER_BAD)/$(1) && $(2)
endef

# $(1) is the command, $(2) the log's name and $(3) the FAIL line that the
# command must print.
define power_fault
@if $(1) > $(POWER_BAD)/$(strip $(2)).txt 2>&1; then cat $(POWER_BAD)/$(strip $(2)).txt; \
    echo "power-breakdown-fails: $(strip $(2)) passed"; exit 1; fi
@grep -E "$(strip $(3))" $(POWER_BAD)/$(strip $(2)).txt || { cat $(POWER_BAD)/$(strip $(2)).txt; \
    echo "power-breakdown-fails: $(strip $(2)) failed for another reason"; exit 1; }
endef

power-breakdown-fails:
	$(call power_copy,short,rm power/instances.tsv && \
	    awk -F'\t' -v OFS='\t' 'NR == 1000 { $$0 = $$1 OFS $$2 OFS $$3 } { print }' \
	    $(POWER_SOURCE)/power/instances.tsv > power/instances.tsv)
	$(call power_fault,python3 scripts/power_breakdown.py $(POWER_BAD)/short blw_pair $(POWER_BAD)/out,\
	    short,^power_breakdown: FAIL .*instances.tsv:1000: 3 fields)
	$(call power_fault,python3 scripts/aligner_hold_cells.py $(POWER_BAD)/short $(POWER_BAD)/out,\
	    aligner_short,^aligner_hold_cells: FAIL .*instances.tsv:1000: 3 fields)
	$(call power_copy,no_clocks,rm power/clocks.log)
	$(call power_fault,python3 scripts/power_breakdown.py $(POWER_BAD)/no_clocks blw_pair $(POWER_BAD)/out,\
	    no_clocks,^power_breakdown: FAIL .*missing file .*clocks.log)
	$(call power_copy,clock_figure,rm report.json && \
	    sed -E 's/^(  "clock_power_mw": )[0-9.]+/\17.2/' $(POWER_SOURCE)/report.json > report.json)
	$(call power_fault,python3 scripts/power_breakdown.py $(POWER_BAD)/clock_figure blw_pair $(POWER_BAD)/out,\
	    clock_figure,^power_breakdown: FAIL .*group sums disagree .*clock network)
	@echo "power-breakdown-fails: both scripts failed on every spoiled copy, as they must"
