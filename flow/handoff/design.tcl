# ==========================================================================
# design.tcl : hand-off netlists and parasitics of one corner, linked flat
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram     RM_IHPSG13_2P_256x32_c2_bm_bist
set views    $::env(HANDOFF_VIEWS)

set cell_lib(slow) slow_1p08V_125C
set cell_lib(typ)  typ_1p20V_25C
set cell_lib(fast) fast_1p32V_m40C
set sram_lib(slow) slow_1p08V_125C
set sram_lib(typ)  typ_1p20V_25C
set sram_lib(fast) fast_1p32V_m55C

set_thread_count $::env(FLOW_THREADS)

# --------------------------------------------------------------------------
# Libraries and netlists
# --------------------------------------------------------------------------
# The partitions are linked from their own netlist, so that no timing view
# stands between the two levels.
read_liberty $platform/lib/sg13g2_stdcell_$cell_lib($corner).lib
read_liberty $sram_dir/lib/${sram}_$sram_lib($corner).lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef
read_verilog $views/blw_pair.v
read_verilog $views/blw_top.v
link_design -hier blw_top

# The linker names each copy of the module apart, so the partitions are
# found as the top's hierarchical instances.
set pairs [get_cells -filter "is_hierarchical == 1" *]
if {[llength $pairs] == 0} {
    error "design: no partition is linked from blw_pair.v"
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
read_spef $views/blw_top_$corner.spef
foreach pair $pairs {
    read_spef -path [get_full_name $pair] $views/blw_pair_$corner.spef
}
