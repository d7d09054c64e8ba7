# ==========================================================================
# synth.tcl : synthesis of one level with the slow libraries
# ==========================================================================
# Run as: gatesyn tools/synth.tcl TOP OUTDIR SDC BLACKBOX THREADS RTL...
# BLACKBOX is "-" or the module that stays an instance (the hardened pair).

lassign $argv top out_dir sdc_file blackbox threads
set rtl_files [lrange $argv 5 end]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro    RM_IHPSG13_2P_256x32_c2_bm_bist

set_thread_count $threads

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
# The first Liberty file sets the units, so the standard cells come first
# and the SRAM's view last.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$macro.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib

# Scan flops are swapped in after the floorplan, and the second drive
# strengths and delay cells are left to layout repair.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_dlygate* sg13g2_sighold
              sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dl* sg13g2_lgcp_1
              sg13g2_ebufn_* sg13g2_einvn_*}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# --------------------------------------------------------------------------
# Design rules
# --------------------------------------------------------------------------
# Registers keep their names, polarity and copies, so that the netlist pairs
# register by register with the RTL in the equivalence check and sign-off.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs [expr {$top eq "blw_top" ? {rst_n cfg_rst_n} : {rst_n}}]
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8 -not_by_async_resets

# --------------------------------------------------------------------------
# Sources and constraints
# --------------------------------------------------------------------------
if {$blackbox ne "-"} {
    read_rtl -top $top -blackbox $blackbox {*}$rtl_files
} else {
    read_rtl -top $top {*}$rtl_files
}
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# --------------------------------------------------------------------------
# Build and write
# --------------------------------------------------------------------------
synthesize -effort high -stages $out_dir/stages
report_results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v

# Logic cells are counted without buffers, tie cells and macros, which
# layout repair rebuilds or which are no logic.
set total     [llength [get_cells *]]
set buffers   [llength [get_cells * -filter "ref_name =~ sg13g2_buf_*"]]
set ties      [llength [get_cells * -filter "ref_name =~ sg13g2_tie*"]]
set macros    [llength [get_cells * -filter "is_macro == true"]]
set registers [llength [get_cells * -filter "ref_name =~ sg13g2_dfrbp*"]]
set counts [open $out_dir/counts.rpt w]
puts $counts "cells     $total"
puts $counts "buffers   $buffers"
puts $counts "ties      $ties"
puts $counts "macros    $macros"
puts $counts "registers $registers"
puts $counts "logic     [expr {$total - $buffers - $ties - $macros}]"
close $counts
