# ==========================================================================
# report.tcl : placed timing and area under sign-off constraints
# ==========================================================================

# Sign-off holds scan_en by mode, so the flow's free scan_en is left off.
set checkpoint  $::env(FLOW_IN)
set signoff_sdc 1
source flow/setup.tcl

estimate_parasitics -placement

set out $::env(FLOW_OUT)
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_clock_min_period > $out/min_period.rpt

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area  0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

# Rows left after the macros are cut out, for the density of the cells
# alone: at the top these are the spine's.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}

set report [open $out/timing.rpt w]
puts $report [format "wns %.3f" [sta::worst_slack -max]]
puts $report [format "tns %.3f" [sta::total_negative_slack -max]]
puts $report [format "hold %.3f" [sta::worst_slack -min]]
puts $report [format "utilization %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "row_density %.1f" [expr {100.0 * $cell_area / $row_area}]]
puts $report [format "cell_area %.0f" $cell_area]
puts $report [format "macro_area %.0f" $macro_area]
puts $report [format "core_area %.0f" $core_area]
puts $report "cells $cells"
close $report
