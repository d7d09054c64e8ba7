# ==========================================================================
# blw_top_2x2.toml : sign-off configuration of the derivative top
# ==========================================================================
# The derivative blw_top_2x2 is the RTL of blw_top with the four
# partitions two by two about a spine across the middle of the die, in
# the second PHY's slot. It is the cell blw_top, built from the same
# synthesized netlist in a layout of its own.

include = ["signoff/blw_top_2x2.limits.toml", "signoff/blw_top_common.layout.toml",
           "signoff/blw_top_2x2.supply.toml"]
design  = "designs/blw_top.json"

[files]
synth = "build/flow/top/synth/blw_top.v"
def   = "build/flow/top_2x2/route/route.def"
gds   = "build/flow/top_2x2/gds/blw_top.gds"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
# Table copies C and U inside each pair
[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/blw_sram_faults_pkg.sv", "tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# --------------------------------------------------------------------------
# Power goal
# --------------------------------------------------------------------------
# The goal of blw_top: four partitions at 35.4 mW and the top's own
# 16.6 mW of release 1.4, on the same workload run at the typical corner
[[goal]]
figure = "power_mw"
max    = 159.0
