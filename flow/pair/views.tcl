# ==========================================================================
# views.tcl : pair abstract, timing view, netlist and parasitics
# ==========================================================================

# One corner a session: with several loaded, the fast view would take the
# slow clock-to-output and hide hold misses at the top. The top's own
# cells drive the pins there, so the constraints are read without the
# partition's port drivers. scan_en stays free, so that the view also
# holds the scan paths for the top's shift mode.
set checkpoint $::env(FLOW_IN)
set ::clock_tree_built 1
set ::blw_block_view 1
source flow/setup.tcl

set corner [lindex $corners 0]
set out    $::env(FLOW_OUT)

# Each corner is extracted with its own rules, and the timer reads the
# parasitics only from a SPEF.
extract_parasitics -ext_model_file $::env(FLOW_RULES)/$corner.rules
write_spef $out/blw_pair_$corner.spef
read_spef $out/blw_pair_$corner.spef

write_timing_model -library_name blw_pair_$corner -cell_name blw_pair $out/blw_pair_$corner.lib

# --------------------------------------------------------------------------
# Corner-free views
# --------------------------------------------------------------------------
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/blw_pair.lef
    write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $out/blw_pair.v
}
if {$corner eq "typ"} {
    file copy -force $out/blw_pair_typ.spef $out/blw_pair.spef
}
