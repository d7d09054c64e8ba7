# ==========================================================================
# blw_pair.toml : sign-off configuration of the pair partition
# ==========================================================================

include = ["signoff/blw_pair.limits.toml", "signoff/blw_pair.layout.toml"]
design  = "designs/blw_pair.json"

# --------------------------------------------------------------------------
# Power goal of release 1.5
# --------------------------------------------------------------------------
# Within 5% of release 1.4's 33.7 mW, on the same workload run at the
# typical corner
[[goal]]
figure = "power_mw"
max    = 35.4
