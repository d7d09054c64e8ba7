# ==========================================================================
# floorplan_bad_settings.tcl : pair settings spoiled for the check
# ==========================================================================

source flow/pair/settings.tcl
set signal_layers      Metal2-TopMetal1
set core_rows          360
