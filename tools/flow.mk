# ==========================================================================
# flow.mk : tool commands behind the make flow
# ==========================================================================

# Synthesis
SYNTH         ?= gatesyn
SYNTH_SCRIPT  ?= tools/synth.tcl
SYNTH_VERSION  = $(shell $(SYNTH) --version 2>/dev/null | head -1)

# Floorplan, placement, clock tree and routing
PNR           ?= laypnr
PNR_RUN        = $(PNR) -exit
PNR_VERSION    = $(shell $(PNR) -version 2>/dev/null | head -1)

# Sign-off command
SIGNOFF       ?= signoff

# Equivalence of a layout netlist with the RTL
EQUIV         ?= bash tools/equiv.sh

# Tools that every flow step needs; a missing one stops the build
FLOW_TOOLS    := gatesyn laypnr eqcheck poppy
.PHONY: tool-check
tool-check:
	@for tool in $(FLOW_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "tool-check: $$tool not found"; exit 1; }; \
	done
