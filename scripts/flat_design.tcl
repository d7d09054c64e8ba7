# ==========================================================================
# flat_design.tcl : both levels' netlists and parasitics, linked flat
# ==========================================================================

# Sourced by the flat checks. The corner is CHECK_CORNER. The partitions
# are linked from their own netlist, not from their timing view, and each
# instance gets the partition's parasitics under its own path.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram     RM_IHPSG13_2P_256x32_c2_bm_bist
set corner   $::env(CHECK_CORNER)

set cell_lib(slow) slow_1p08V_125C
set cell_lib(fast) fast_1p32V_m40C
set sram_lib(slow) slow_1p08V_125C
set sram_lib(fast) fast_1p32V_m55C

foreach name {CHECK_TOP_NETLIST CHECK_TOP_SPEF CHECK_PAIR_NETLIST CHECK_PAIR_SPEF} {
    if {![file exists $::env($name)]} {
        error "flat: $name $::env($name) does not exist"
    }
}

set_thread_count $::env(CHECK_THREADS)

# --------------------------------------------------------------------------
# Views and netlists
# --------------------------------------------------------------------------
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_lib($corner).lib
read_liberty $sram_dir/lib/${sram}_$sram_lib($corner).lib

read_verilog $::env(CHECK_PAIR_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier blw_top

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
set pairs {u_pair_a u_pair_b u_pair_c u_pair_d}
read_spef $::env(CHECK_TOP_SPEF)
foreach pair $pairs {
    if {![get_property [get_cells $pair] is_hierarchical]} {
        error "flat: $pair is not linked from the partition's netlist"
    }
    read_spef -path $pair $::env(CHECK_PAIR_SPEF)
}
