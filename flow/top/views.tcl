# ==========================================================================
# views.tcl : top netlist, parasitics, abstract and timing view
# ==========================================================================

# One corner a session, so that each timing view keeps its own
# clock-to-output. The netlist, parasitics and abstract are written in the
# slow session, which runs first, and every session times the views on
# those parasitics: an extraction alone does not reach the timer.
set checkpoint $::env(FLOW_IN)
set ::clock_tree_built 1
set ::blw_block_view 1
source flow/setup.tcl

set corner [lindex $corners 0]
set out    $::env(FLOW_OUT)
set_propagated_clock [all_clocks]

if {$corner eq "slow"} {
    write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $out/blw_top.v
    write_abstract_lef -bloat_occupied_layers $out/blw_top.lef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/blw_top.spef
}
read_spef $out/blw_top.spef
write_timing_model -library_name blw_top_$corner -cell_name blw_top $out/blw_top_$corner.lib
