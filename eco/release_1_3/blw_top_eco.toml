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
# The routed top of release 1.2, rebuilt and checked against the release's
# checksums before the ECO. Only Metal1 to Metal3 and Via1 to Via2 may
# change.
[frozen]
start  = "build/flow/top/route/route.def"
keep   = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Metal4", "Via3", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: spare gates of a ref_clk island are connected on Metal1 to Metal3, and the netlist changes by those connections alone"

# --------------------------------------------------------------------------
# ECO goals
# --------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 10

# --------------------------------------------------------------------------
# Planted faults
# --------------------------------------------------------------------------
# The fault damages the patched copy of the sources, which the design file
# of the ECO names.
[[fault]]
name  = "eco_scan_flag"
build = "patch -p1 -d build/eco/src < tests/faults/eco_scan_flag.patch"
fails = "bench:run/test=scan"
