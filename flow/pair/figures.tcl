# ==========================================================================
# figures.tcl : slack, clock and area figures of a pair stage
# ==========================================================================

# Sourced at the end of a stage, with the stage's parasitics in place.
set figures [open $::env(FLOW_OUT)/figures.rpt w]

# --------------------------------------------------------------------------
# Slack by corner
# --------------------------------------------------------------------------
foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    puts $figures [format "wns_%s %.3f"  $corner [sta::worst_slack -max {*}$scope]]
    puts $figures [format "tns_%s %.3f"  $corner [sta::total_negative_slack -max {*}$scope]]
    puts $figures [format "hold_%s %.3f" $corner [sta::worst_slack -min {*}$scope]]
    puts $figures [format "hold_tns_%s %.3f" $corner [sta::total_negative_slack -min {*}$scope]]
}

# --------------------------------------------------------------------------
# Clock arrival
# --------------------------------------------------------------------------
# Each clock pin of a flop or SRAM counts at the middle of its early and
# late arrival, as the port budgets do, so the 5% derates stay out of the
# skew. Clock gates are part of the tree, not sinks.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set head "(pclk ^) r "
    foreach corner $corners {
        set scope [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
        set block  [ord::get_db_block]
        set flops  {}
        set macros {}
        foreach pin [all_registers -clock pclk -rise_clock pclk -edge_triggered -clock_pins] {
            set master [[$block findInst [get_full_name [$pin instance]]] getMaster]
            if {[string match *slgcp* [$master getName]]} continue
            with_output_to_variable text [list report_arrival {*}$scope -digits 4 $pin]
            set at [string first $head $text]
            if {$at < 0} continue
            if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
            set arrival [expr {($early + $late) / 2.0}]
            if {[$master isBlock]} {
                lappend macros $arrival
            } else {
                lappend flops $arrival
            }
        }
        set all [concat $flops $macros]
        set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
        puts $figures [format "insertion_%s %.3f" $corner [tcl::mathfunc::max {*}$all]]
        puts $figures [format "insertion_min_%s %.3f" $corner [tcl::mathfunc::min {*}$all]]
        puts $figures [format "skew_%s %.3f" $corner \
                           [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
        puts $figures [format "skew_flops_%s %.3f" $corner \
                           [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]]
        puts $figures [format "mean_arrival_%s %.3f" $corner $mean]
        puts $figures [format "sram_arrival_%s %s" $corner [join [lmap value $macros {format %.3f $value}] ,]]
        puts $figures "clock_sinks_$corner [llength $all]"
    }
}

# --------------------------------------------------------------------------
# Area
# --------------------------------------------------------------------------
# Fill cells are not counted.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area  [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area  0.0
set macro_area 0.0
set cells      0
set buffers    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        incr buffers
    }
}
puts $figures [format "utilization %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $figures [format "cell_area %.0f" $cell_area]
puts $figures "cells $cells"
puts $figures "buffers $buffers"
close $figures
