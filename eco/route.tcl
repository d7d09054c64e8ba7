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
