# ==========================================================================
# setup.tcl : views, design, constraints and wire values of every stage
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram     RM_IHPSG13_2P_256x32_c2_bm_bist

set_thread_count $::env(FLOW_THREADS)

# --------------------------------------------------------------------------
# Timing views
# --------------------------------------------------------------------------
# Placement stages time the slow corner alone. Stages from the clock tree on
# load the fast corner too, for hold.
set corners [split [string trim $::env(FLOW_CORNERS)]]
set corner_lib(slow) slow_1p08V_125C
set corner_lib(typ)  typ_1p20V_25C
set corner_lib(fast) fast_1p32V_m40C
set sram_lib(slow)   slow_1p08V_125C
set sram_lib(typ)    typ_1p20V_25C
set sram_lib(fast)   fast_1p32V_m55C


if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scope $platform/lib/sg13g2_stdcell_$corner_lib($corner).lib
    read_liberty {*}$scope $sram_dir/lib/${sram}_$sram_lib($corner).lib
    foreach block_lib [split [string trim [lindex [array get ::env FLOW_BLOCK_LIB_$corner] 1]]] {
        read_liberty {*}$scope $block_lib
    }
}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
# A stage reads the checkpoint of the stage before it, and the floorplan
# reads the synthesized netlist.
if {[info exists checkpoint]} {
    read_db $checkpoint
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/lef/$sram.lef
    foreach block_lef [split [string trim $::env(FLOW_BLOCK_LEF)]] {
        read_lef $block_lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design $::env(FLOW_DESIGN)
}

# The flow leaves scan_en free, so that the scan paths get buffers and
# hold repair. Sign-off, and the reports that stand for it, read the same
# file with scan_en held by mode.
set ::blw_scan_en_free [expr {![info exists signoff_sdc]}]
read_sdc $::env(FLOW_SDC)

# --------------------------------------------------------------------------
# Cells kept out of repair
# --------------------------------------------------------------------------
# Clock gates come from the RTL and synthesis only, and antenna diodes are
# placed by the antenna repair.
set_dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
              sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1
              sg13g2_ebufn_* sg13g2_einvn_*}

# --------------------------------------------------------------------------
# Wire values
# --------------------------------------------------------------------------
source $platform/setRC.tcl
