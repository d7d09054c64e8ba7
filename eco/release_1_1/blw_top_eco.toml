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

# --------------------------------------------------------------------------
# Frozen start
# --------------------------------------------------------------------------
# The routed top of release 1.0, rebuilt and checked against the release's
# checksums before the ECO. Fill cells are not compared: the ECO removes
# fill only in its windows beside the banks and the command registers and
# fills them again after legalization.
[frozen]
start  = "build/flow/top/route/route.def"
keep   = ["pins", "pin_order", "outline", "placement"]
reason = "the netlist and clock tree change by the ECO's new cells; pins, pin order, outline and the place of every released cell do not"

# --------------------------------------------------------------------------
# ECO goals
# --------------------------------------------------------------------------
# 34 new cells: the STATUS decode and the read path, shared by the banks,
# and four cells and a flop in each bank. No released cell moves, is
# removed or is resized.
[[goal]]
figure = "cells_added"
max    = 34

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The 70 nets on the new cells' pins are routed again, and the router
# moves some neighbours to clear its own spacing faults (46 in run
# eco_route).
[[goal]]
figure = "nets_rerouted"
max    = 140

# --------------------------------------------------------------------------
# Planted faults
# --------------------------------------------------------------------------
# The fault damages the patched copy of the sources, which the design file
# of the ECO names.
[[fault]]
name  = "eco_clear_wins"
build = "patch -p1 -d build/eco/src < tests/faults/eco_clear_wins.patch"
fails = "bench:run/test=status"
