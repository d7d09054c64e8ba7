# ==========================================================================
# blw_top.toml : sign-off configuration of the top
# ==========================================================================

include = ["signoff/blw_top.limits.toml", "signoff/blw_top.layout.toml"]
design  = "designs/blw_top.json"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
# Table copies C and U inside each pair
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
