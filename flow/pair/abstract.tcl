# ==========================================================================
# abstract.tcl : pair LEF abstract and timing view of one corner
# ==========================================================================

# A view holds one corner, so that the fast view keeps the fast
# clock-to-output. The top's own cells drive the block's pins, so the view
# is written without the port drivers of the partition's constraints.
set checkpoint $::env(FLOW_IN)
set signoff_sdc 1
set ::blw_block_view 1
source flow/setup.tcl

estimate_parasitics -placement

set corner [lindex $corners 0]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)/blw_pair.lef
}
write_timing_model -library_name blw_pair_$corner $::env(FLOW_OUT)/blw_pair_$corner.lib
