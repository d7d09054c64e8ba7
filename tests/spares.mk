# ==========================================================================
# spares.mk : spare-cell island checks of both levels
# ==========================================================================

SPARE_CHECKS := $(CHECK_BUILD)/spares
SPARE_BAD    := $(SPARE_CHECKS)/bad
SPARE_VIEWS  ?= $(PAIR)/views

# A top whose spares were used by an ECO names them in SPARE_TOP_USED
SPARE_TOP_DB   ?= $(TOP)/route/route.odb
SPARE_TOP_USED ?=

.PHONY: spare-check spare-check-pair spare-check-fails

# $(1) is the checkpoint, $(2) the level and $(3) the log's name. The top
# times the partitions from their views. A run passes only on its closing
# PASS line.
define spare_check
@mkdir -p $(SPARE_CHECKS)
@$(if $(filter top,$(2)),FLOW_BLOCK_LIB_slow=$(SPARE_VIEWS)/blw_pair_slow.lib) \
    FLOW_IN=$(1) FLOW_LEVEL=$(2) FLOW_DESIGN=blw_$(2) FLOW_SDC=constraints/blw_$(2).func.sdc FLOW_USED=$(4) \
    $(PNR_RUN) scripts/check_spares.tcl > $(SPARE_CHECKS)/$(3).txt 2>&1; status=$$?; \
    grep "^used" $(SPARE_CHECKS)/$(3).txt; \
    sed -n '/^target/,/^$$/p' $(SPARE_CHECKS)/$(3).txt; \
    grep -E "^FAIL|^Error|ERROR" $(SPARE_CHECKS)/$(3).txt; \
    test $$status -eq 0 && grep "^spares: PASS" $(SPARE_CHECKS)/$(3).txt \
    || { tail -1 $(SPARE_CHECKS)/$(3).txt | grep "^spares: FAIL" || echo "spares: FAIL $(2), no verdict"; exit 1; }
endef

spare-check: $(PAIR)/route/route.odb $(SPARE_TOP_DB) $(SPARE_TOP_USED)
	@status=0; \
	$(MAKE) -s spare-check-one SPARE_DB=$(PAIR)/route/route.odb SPARE_LEVEL=pair SPARE_LOG=pair_route || status=1; \
	$(MAKE) -s spare-check-one SPARE_DB=$(SPARE_TOP_DB) SPARE_LEVEL=top SPARE_LOG=top_route \
	    SPARE_USED=$(SPARE_TOP_USED) || status=1; \
	exit $$status

spare-check-pair: $(PAIR)/place/place.odb
	$(call spare_check,$<,pair,pair_place)

.PHONY: spare-check-one
spare-check-one:
	$(call spare_check,$(SPARE_DB),$(SPARE_LEVEL),$(SPARE_LOG),$(SPARE_USED))

# --------------------------------------------------------------------------
# The check on spoiled partitions
# --------------------------------------------------------------------------
# $(1) is the fault of tests/cases/spares_spoil.tcl and $(2) the FAIL line
# that the check must print for it.
define spare_fault
@mkdir -p $(SPARE_BAD)
@FLOW_IN=$(PAIR)/place/place.odb FLOW_OUT=$(SPARE_BAD) SPARE_FAULT=$(1) \
    $(PNR_RUN) tests/cases/spares_spoil.tcl > $(SPARE_BAD)/spoil_$(1).txt 2>&1 \
    || { tail -5 $(SPARE_BAD)/spoil_$(1).txt; exit 1; }
@if FLOW_IN=$(SPARE_BAD)/spares_$(1).odb FLOW_LEVEL=pair FLOW_DESIGN=blw_pair FLOW_SDC=$(PAIR_SDC) \
    $(PNR_RUN) scripts/check_spares.tcl > $(SPARE_BAD)/check_$(1).txt 2>&1; then \
    echo "spare-check-fails: the check passed a partition with fault $(1)"; exit 1; fi
@grep -E "$(2)" $(SPARE_BAD)/check_$(1).txt \
    || { grep -E "^FAIL|^Error" $(SPARE_BAD)/check_$(1).txt; \
         echo "spare-check-fails: fault $(1) failed for another reason"; exit 1; }
@echo "spare-check-fails: the check failed on fault $(1), as it must"
endef

spare-check-fails: $(PAIR)/place/place.odb tests/cases/spares_spoil.tcl
	$(call spare_fault,island,^FAIL .*every island present.*g21[^0-9])
	$(call spare_fault,open,^FAIL .*spare gates on a spare tie.*spare_g00_nand20/B)

# The top's island numbering must fail on two islands of one row swapped,
# on the routed top of the arrangement.
.PHONY: spare-check-order-fails
spare-check-order-fails: $(TOP)/route/route.odb tests/cases/spares_spoil.tcl
	@mkdir -p $(SPARE_BAD)
	@FLOW_IN=$< FLOW_OUT=$(SPARE_BAD) SPARE_FAULT=order \
	    $(PNR_RUN) tests/cases/spares_spoil.tcl > $(SPARE_BAD)/spoil_order.txt 2>&1 \
	    || { tail -5 $(SPARE_BAD)/spoil_order.txt; exit 1; }
	@if FLOW_BLOCK_LIB_slow=$(SPARE_VIEWS)/blw_pair_slow.lib FLOW_IN=$(SPARE_BAD)/spares_order.odb \
	    FLOW_LEVEL=top FLOW_DESIGN=blw_top FLOW_SDC=constraints/blw_top.func.sdc \
	    $(PNR_RUN) scripts/check_spares.tcl > $(SPARE_BAD)/check_order.txt 2>&1; then \
	    echo "spare-check-order-fails: the check passed a top with two islands swapped"; exit 1; fi
	@grep -E "^FAIL .*dsp_clk islands numbered west to east.*dsp0" $(SPARE_BAD)/check_order.txt \
	    || { grep -E "^FAIL|^Error" $(SPARE_BAD)/check_order.txt; \
	         echo "spare-check-order-fails: the check failed for another reason"; exit 1; }
	@echo "spare-check-order-fails: the check failed on two islands swapped, as it must"
