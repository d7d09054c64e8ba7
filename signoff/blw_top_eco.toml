# ==========================================================================
# blw_top_eco.toml : sign-off configuration of the top after the ECO
# ==========================================================================

include = ["signoff/blw_top.limits.toml", "signoff/blw_top.layout.toml"]
name    = "blw_top_eco"
design  = "designs/blw_top_eco.json"

[files]
synth = "build/eco/synth/blw_top.v"
def   = "build/eco/route/route.def"
gds   = "build/eco/gds/blw_top.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[frozen]
start  = "build/flow/top/route/route.def"
keep   = ["pins", "pin_order", "outline", "placement"]
except = ["FILLER_*"]
reason = "fill cells are removed and placed again in the windows that take the new cells"

[[goal]]
figure = "cells_added"
max    = 60

[[goal]]
figure = "cells_moved"
max    = 0

# --------------------------------------------------------------------------
# Planted faults
# --------------------------------------------------------------------------
# The fault damages the patched copy of the sources, which the design file
# of the ECO names.
[[fault]]
name  = "eco_clear_wins"
build = "patch -p1 -d build/eco/src < tests/faults/eco_clear_wins.patch"
fails = "bench:run/test=status"
