# ==========================================================================
# blw_top_eco_power.toml : mutants of the clock-stop controller alone
# ==========================================================================

include = ["signoff/blw_top.limits.toml", "signoff/blw_top.layout.toml"]
name    = "blw_top_eco_power"
design  = "designs/blw_top_eco.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# --------------------------------------------------------------------------
# Modules kept whole
# --------------------------------------------------------------------------
# Release 1.3 changes blw_power_ctrl alone, so every other module of the
# top is kept out of the draw, which then falls on the controller, its
# synchronizers and the top's own logic. The top cannot be kept. This
# configuration is run with --only lock,design,bench,mutants, and
# blw_top_eco.toml draws over all modules.
[[mutants.keep]]
module = "blw_cfg_decoder"
reason = "unchanged since release 1.2; drawn over in blw_top_eco.toml"

[[mutants.keep]]
module = "blw_clock_gate"
reason = "unchanged since release 1.2; drawn over in blw_top_eco.toml"

[[mutants.keep]]
module = "blw_clock_mux"
reason = "unchanged since release 1.2; drawn over in blw_top_eco.toml"

[[mutants.keep]]
module = "blw_cmd_exec"
reason = "unchanged since release 1.2; drawn over in blw_top_eco.toml"

[[mutants.keep]]
module = "blw_cmd_fifo"
reason = "unchanged since release 1.2; drawn over in blw_top_eco.toml"

[[mutants.keep]]
module = "blw_pair"
reason = "unchanged since release 1.2; drawn over in blw_top_eco.toml"

[[mutants.keep]]
module = "blw_pair_gate"
reason = "unchanged since release 1.2; drawn over in blw_top_eco.toml"

[[mutants.keep]]
module = "blw_pair_reset"
reason = "unchanged since release 1.2; drawn over in blw_top_eco.toml"

[[mutants.keep]]
module = "blw_reg_bank"
reason = "unchanged since release 1.2; drawn over in blw_top_eco.toml"

[[mutants.keep]]
module = "blw_reset_mux"
reason = "unchanged since release 1.2; drawn over in blw_top_eco.toml"

[[mutants.keep]]
module = "blw_reset_sync"
reason = "unchanged since release 1.2; drawn over in blw_top_eco.toml"

[[mutants.keep]]
module = "blw_response_capture"
reason = "unchanged since release 1.2; drawn over in blw_top_eco.toml"
