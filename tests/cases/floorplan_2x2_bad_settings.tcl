# ==========================================================================
# floorplan_2x2_bad_settings.tcl : derivative settings spoiled for the check
# ==========================================================================

source flow/top/settings.tcl
set signal_layers Metal2-TopMetal2
set pair_places   {u_pair_a {1 1} u_pair_b {0 1} u_pair_c {0 0} u_pair_d {1 0}}
