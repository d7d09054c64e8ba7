# ==========================================================================
# timing_model.tcl : Liberty model of the top at one corner
# ==========================================================================

# One corner a session: with several loaded, the fast model would take the
# slow clock-to-output. The chip's cells drive the pins, so the constraints
# are read without the block's port drivers, and scan_en stays free so that
# the model keeps the scan paths.
set corner $::env(HANDOFF_CORNER)
source flow/handoff/design.tcl

set ::blw_block_view   1
set ::blw_scan_en_free 1
read_sdc $views/blw_top.func.sdc

write_timing_model -library_name blw_top_$corner -cell_name blw_top $views/blw_top_$corner.lib
