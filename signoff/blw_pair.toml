# ==========================================================================
# blw_pair.toml : sign-off configuration of the pair partition
# ==========================================================================

include = ["signoff/blw_pair.limits.toml", "signoff/blw_pair.layout.toml"]
design  = "designs/blw_pair.json"
