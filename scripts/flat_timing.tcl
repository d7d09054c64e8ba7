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
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
    read_sdc $::env(CHECK_SDC)
} else {
    read_sdc constraints/blw_top.$mode.sdc
}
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

# Recovery and removal at the reset pins. Shift removes the hold check of
# rst_n, so it has no removal check, while capture must check both.
set reset_pins [get_pins -hierarchical */RESET_B]
set asynchronous {}
foreach delay {max min} role {recovery removal} {
    set worst none
    foreach end [find_timing_paths -path_delay $delay -to $reset_pins -group_path_count 1000 -endpoint_path_count 1] {
        if {[$end check_role] ne $role} continue
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst ne "none"} {
        set worst [format %.3f $worst]
    }
    lappend asynchronous $worst
}
lassign $asynchronous recovery removal
set asynchronous_met [expr {($recovery eq "none" || $recovery >= 0.0) && ($removal eq "none" || $removal >= 0.0)}]
if {$mode eq "capture" && ($recovery eq "none" || $removal eq "none")} {
    set asynchronous_met 0
}

set verdict [expr {$setup >= 0.0 && $hold >= 0.0 && $asynchronous_met ? "PASS" : "FAIL"}]
puts [format "%-4s flat %-7s %-4s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f THS %9.3f  recovery %7s  removal %7s  (%d register data pins)" \
          $verdict $mode $corner $setup $setup_tns $hold $hold_tns $recovery $removal $endpoints]
if {$verdict ne "PASS"} {
    exit 1
}
