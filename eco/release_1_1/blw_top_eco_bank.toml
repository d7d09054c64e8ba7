# ==========================================================================
# blw_top_eco_bank.toml : mutants of the ECO's register bank alone
# ==========================================================================

include = ["signoff/blw_top.limits.toml", "signoff/blw_top.layout.toml"]
name    = "blw_top_eco_bank"
design  = "designs/blw_top_eco.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# --------------------------------------------------------------------------
# Modules kept whole
# --------------------------------------------------------------------------
# Release 1.1 changes blw_reg_bank alone, so every other module of the top
# is kept out of the draw, which then falls on the bank and on the top's
# own logic. The top cannot be kept, and a module that is kept keeps the
# modules inside it, which may not be named again. This configuration is
# run with --only lock,design,bench,mutants, and blw_top_eco.toml draws
# over all modules.
[[mutants.keep]]
module = "blw_cfg_decoder"
reason = "unchanged since release 1.0; drawn over in blw_top_eco.toml"

[[mutants.keep]]
module = "blw_clock_gate"
reason = "unchanged since release 1.0; drawn over in blw_top_eco.toml"

[[mutants.keep]]
module = "blw_clock_mux"
reason = "unchanged since release 1.0; drawn over in blw_top_eco.toml"

[[mutants.keep]]
module = "blw_cmd_exec"
reason = "unchanged since release 1.0; drawn over in blw_top_eco.toml"

[[mutants.keep]]
module = "blw_cmd_fifo"
reason = "unchanged since release 1.0; drawn over in blw_top_eco.toml"

[[mutants.keep]]
module = "blw_pair"
reason = "unchanged since release 1.0; drawn over in blw_top_eco.toml"

[[mutants.keep]]
module = "blw_pair_gate"
reason = "unchanged since release 1.0; drawn over in blw_top_eco.toml"

[[mutants.keep]]
module = "blw_pair_reset"
reason = "unchanged since release 1.0; drawn over in blw_top_eco.toml"

[[mutants.keep]]
module = "blw_power_ctrl"
reason = "unchanged since release 1.0; drawn over in blw_top_eco.toml"

[[mutants.keep]]
module = "blw_reset_mux"
reason = "unchanged since release 1.0; drawn over in blw_top_eco.toml"

[[mutants.keep]]
module = "blw_reset_sync"
reason = "unchanged since release 1.0; drawn over in blw_top_eco.toml"

[[mutants.keep]]
module = "blw_response_capture"
reason = "unchanged since release 1.0; drawn over in blw_top_eco.toml"
