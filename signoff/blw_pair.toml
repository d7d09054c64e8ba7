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

# --------------------------------------------------------------------------
# Partition bench
# --------------------------------------------------------------------------
# Self-test starts during the table clear, which the top's bench cannot
# make because the top refuses a start while the pair clears
[[extra_bench]]
top      = "blw_pair_mbist_tb"
files    = ["tests/pair_mbist/blw_pair_mbist_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
