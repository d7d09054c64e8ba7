# ==========================================================================
# flat_timing.tcl : flat setup and hold of one mode and corner
# ==========================================================================

source scripts/flat_design.tcl

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# The top's constraints of the mode, read as sign-off reads them, with the
# tree built and scan_en held by mode.
set mode $::env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc constraints/blw_top.$mode.sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
set out $::env(CHECK_OUT)/flat_${mode}_$corner
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -digits 3 > $out.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 3 > $out.hold.rpt
report_parasitic_annotation > $out.annotation.rpt

if {$mode eq "capture"} {
    source scripts/capture_classes.tcl
    capture_classes $out.classes.rpt
}

set setup      [sta::worst_slack -max]
set hold       [sta::worst_slack -min]
set setup_tns  [sta::total_negative_slack -max]
set hold_tns   [sta::total_negative_slack -min]
set endpoints  [llength [all_registers -data_pins]]

set verdict [expr {$setup >= 0.0 && $hold >= 0.0 ? "PASS" : "FAIL"}]
puts [format "%-4s flat %-5s %-4s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f THS %9.3f  (%d register data pins)" \
          $verdict $mode $corner $setup $setup_tns $hold $hold_tns $endpoints]
if {$verdict ne "PASS"} {
    exit 1
}
