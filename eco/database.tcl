# ==========================================================================
# database.tcl : database of the spliced DEF
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
foreach block_lef [split [string trim $::env(FLOW_BLOCK_LEF)]] {
    read_lef $block_lef
}
read_def $::env(FLOW_IN)

# The flow's wire values, which every stage sets in the technology as
# flow/setup.tcl does, in the units of the cell Liberty, so that
# extraction from this database equals the flow's
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
source $platform/setRC.tcl

set block [ord::get_db_block]
puts "eco: [llength [$block getInsts]] cells and [llength [$block getNets]] nets in the spliced DEF"
write_db $::env(FLOW_OUT)/route.odb
