# ==========================================================================
# timing.tcl : top timing of one mode and corner
# ==========================================================================

# One corner a session, as sign-off times it, because two corners in one
# session give the pair clocks a mixed latency at the gates.
set checkpoint      $::env(FLOW_IN)
set signoff_sdc     1
set ::clock_tree_built 1
source flow/setup.tcl

set_propagated_clock [all_clocks]
set corner [lindex $corners 0]
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
    read_spef $::env(FLOW_SPEF)
} elseif {[info exists ::env(FLOW_ROUTED)] && $::env(FLOW_ROUTED) eq "global"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set mode [lindex [split [file tail $::env(FLOW_SDC)] .] 1]
set out  $::env(FLOW_OUT)/timing_${mode}_$corner

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 3 > $out.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.rpt
report_clock_latency -include_internal_latency -digits 3 > $out.latency.rpt
if {$mode eq "capture"} {
    source scripts/capture_classes.tcl
    capture_classes $out.classes.rpt
}

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------
set violators 0
set electrical [open $out.electrical.rpt]
foreach line [split [read $electrical] "\n"] {
    if {[string match "*(VIOLATED)*" $line]} { incr violators }
}
close $electrical

set summary [open $::env(FLOW_OUT)/summary_${mode}_$corner.txt w]
puts $summary [format "%-6s %-5s setup %7.3f tns %8.3f hold %7.3f ths %8.3f electrical %d" \
    $mode $corner [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] $violators]
close $summary
