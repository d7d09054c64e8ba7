# ==========================================================================
# eco.mk : release 1.1 functional ECO on the routed top of release 1.0
# ==========================================================================

ECO         := build/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch) $(wildcard eco/tb.patch)
ECO_DESIGN  := designs/blw_top_eco.json

.PHONY: eco-sources

# --------------------------------------------------------------------------
# Patched copy of the sources
# --------------------------------------------------------------------------
# The released RTL, model and bench stay as they are. The ECO's changes
# are patches, applied in order to a copy.
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/inputs: $(RTL) $(wildcard model/* tb/*) $(ECO_PATCHES) FORCE
	$(stamp)
$(ECO_SRC)/applied: $(ECO_SRC)/inputs
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb
	@cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; done
	@touch $@

# Files of the copy, so that a bench or synthesis of the ECO renews it
$(addprefix $(ECO_SRC)/,$(RTL) $(wildcard model/* tb/*)): $(ECO_SRC)/applied ;
