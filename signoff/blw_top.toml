# ==========================================================================
# blw_top.toml : sign-off configuration of the top
# ==========================================================================

include = ["signoff/blw_top.limits.toml", "signoff/blw_top.layout.toml"]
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
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# --------------------------------------------------------------------------
# Power goal of release 1.5
# --------------------------------------------------------------------------
# Four partitions at 35.4 mW and the top's own 16.6 mW of release 1.4 give
# 158.2 mW, within 5% of release 1.4's 151.4 mW, on the same workload run
# at the typical corner
[[goal]]
figure = "power_mw"
max    = 159.0

# --------------------------------------------------------------------------
# Planted faults
# --------------------------------------------------------------------------
# Each patch takes out the fix of one row of the design review, and the
# run named is the one that the row gives as its cover.

[[fault]]
name  = "r1_collision_read"
patch = "tests/faults/r1_collision_read.patch"
fails = "bench:run/test=collide"

[[fault]]
name  = "r1_collision_forward"
patch = "tests/faults/r1_collision_forward.patch"
fails = "bench:run/test=collide"

[[fault]]
name  = "r2_stopped_request"
patch = "tests/faults/r2_stopped_request.patch"
fails = "bench:run/test=table"

[[fault]]
name  = "r2_stop_wait"
patch = "tests/faults/r2_stop_wait.patch"
fails = "bench:run/test=stopwake,ref_ns=40.3"

[[fault]]
name  = "r5_relock_count"
patch = "tests/faults/r5_relock_count.patch"
fails = "bench:run/test=clockloss"

[[fault]]
name  = "r6_bridge_reset"
patch = "tests/faults/r6_bridge_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
name  = "r7_valid_mask"
patch = "tests/faults/r7_valid_mask.patch"
fails = "bench:run/test=stopwake,ref_ns=40.3"

[[fault]]
name  = "r7_decision_hold"
patch = "tests/faults/r7_decision_hold.patch"
fails = "bench:run/test=stopwake,ref_ns=40.3"

[[fault]]
name  = "r8_table_clear"
patch = "tests/faults/r8_table_clear.patch"
fails = "bench:run/test=resets"

[[fault]]
name  = "r9_align_depth"
patch = "tests/faults/r9_align_depth.patch"
fails = "bench:run/test=converge"

[[fault]]
name  = "s1_staged_push"
patch = "tests/faults/s1_staged_push.patch"
fails = "bench:run/test=resets"

[[fault]]
name  = "s2_clear_service"
patch = "tests/faults/s2_clear_service.patch"
fails = "bench:run/test=table"

[[fault]]
name  = "s3_reset_abort"
patch = "tests/faults/s3_reset_abort.patch"
fails = "bench:run/test=clockloss"

[[fault]]
name  = "s4_gain_step"
patch = "tests/faults/s4_gain_step.patch"
fails = "bench:run/test=converge"

[[fault]]
name  = "eco_clear_wins"
patch = "tests/faults/eco_clear_wins.patch"
fails = "bench:run/test=status"

[[fault]]
name  = "eco_scan_flag"
patch = "tests/faults/eco_scan_flag.patch"
fails = "bench:run/test=scan"
