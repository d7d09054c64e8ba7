# ==========================================================================
# blw_pair.toml : sign-off configuration of the pair partition
# ==========================================================================

include = ["signoff/blw_pair.limits.toml", "signoff/blw_pair.layout.toml"]
design  = "designs/blw_pair.json"

# --------------------------------------------------------------------------
# Power goal of release 1.4
# --------------------------------------------------------------------------
# 13% below release 1.3's 50.8 mW, on the workload run at the typical
# corner
[[goal]]
figure = "power_mw"
max    = 44.0
