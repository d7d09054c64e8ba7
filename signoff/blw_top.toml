# ==========================================================================
# blw_top.toml : sign-off configuration of the top
# ==========================================================================

include = ["signoff/blw_top.limits.toml", "signoff/blw_top_common.layout.toml",
           "signoff/blw_top.supply.toml"]
design  = "designs/blw_top.json"

[files]
synth = "build/flow/top/synth/blw_top.v"
def   = "build/flow/top/route/route.def"
gds   = "build/flow/top/gds/blw_top.gds"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
# Table copies C and U inside each pair
[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/blw_sram_faults_pkg.sv", "tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# --------------------------------------------------------------------------
# Power goal of release 1.5
# --------------------------------------------------------------------------
# Four partitions at 35.4 mW and the top's own 16.6 mW of release 1.4 give
# 158.2 mW, within 5% of release 1.4's 151.4 mW, on the same workload run
# at the typical corner
[[goal]]
figure = "power_mw"
max    = 159.0
