# ==========================================================================
# route.tcl : new and touched nets routed again
# ==========================================================================

set checkpoint $::env(FLOW_IN)
set ::clock_tree_built 1
source flow/setup.tcl
source flow/top/settings.tcl
source flow/top/backend_settings.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Nets to route again
# --------------------------------------------------------------------------
# Every net on a pin of a new cell: the new nets, and the released nets
# that gained or lost a pin (command registers, pair_running, the result
# register's input, the scan links, clock leaves, resets and scan enables).
# Their wires are removed, and all other wires stay.
set added {}
set record [open $::env(FLOW_ADDED)]
while {[gets $record line] >= 0} {
    lappend added [lindex $line 0]
}
close $record

set nets [dict create]
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
            dict set nets [$net getName] $net
        }
    }
}
set record [open $::env(FLOW_OUT)/nets.txt w]
foreach name [lsort [dict keys $nets]] {
    set net  [dict get $nets $name]
    set wire [$net getWire]
    puts $record [format "%-44s %3d pins  %s" $name [llength [$net getITerms]] \
        [expr {$wire eq "NULL" ? "new" : "routed again"}]]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
close $record
puts "eco: [dict size $nets] nets to route"

# --------------------------------------------------------------------------
# Hold on the new paths
# --------------------------------------------------------------------------
# Every data and scan input that a new cell drives, and those of the new
# flops, at both corners on placement parasitics. Only below the margin is
# hold repaired, and then with every released cell and untouched net held,
# so that buffers go on new nets alone and into the windows.
estimate_parasitics -placement
set endpoints [dict create]
foreach name $added {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SCD}} {
            dict set endpoints "[$inst getName]/[[$iterm getMTerm] getName]" 1
        }
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] in {D SCD}} {
                dict set endpoints "[[$load getInst] getName]/[[$load getMTerm] getName]" 1
            }
        }
    }
}
proc worst_hold {endpoints} {
    set worst {}
    foreach name [dict keys $endpoints] {
        set slack [get_property [get_pins $name] slack_min]
        if {$worst eq {} || $slack < [lindex $worst 0]} { set worst [list $slack $name] }
    }
    return $worst
}
set worst [worst_hold $endpoints]
puts [format "eco: hold on %d new endpoints, worst %.3f ns at %s" [dict size $endpoints] {*}$worst]

if {[lindex $worst 0] < $hold_margin} {
    set held_insts {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $added [$inst getName]] < 0} { lappend held_insts [$inst getName] }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {![dict exists $nets [$net getName]]} { lappend held_nets [$net getName] }
    }
    set_dont_touch [get_cells $held_insts]
    set_dont_touch [get_nets $held_nets]
    repair_timing -hold -hold_margin $hold_margin
    unset_dont_touch [get_cells $held_insts]
    unset_dont_touch [get_nets $held_nets]

    set status [dict create]
    foreach name $held_insts {
        set inst [$block findInst $name]
        dict set status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {inst value} $status {
        $inst setPlacementStatus $value
    }
    set worst [worst_hold $endpoints]
    puts [format "eco: hold repaired, worst %.3f ns at %s" {*}$worst]
}

# --------------------------------------------------------------------------
# Windows filled again
# --------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Global and detailed route
# --------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(FLOW_OUT)/congestion.rpt
check_antennas -report_file $::env(FLOW_OUT)/antenna_global.rpt

detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -output_drc           $::env(FLOW_OUT)/route_drc.rpt \
    -verbose 1
check_antennas -report_file $::env(FLOW_OUT)/antenna.rpt

write_db  $::env(FLOW_OUT)/route.odb
write_def $::env(FLOW_OUT)/route.def
