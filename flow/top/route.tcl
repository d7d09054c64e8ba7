# ==========================================================================
# route.tcl : top detailed route, fill and routed checkpoint
# ==========================================================================

set checkpoint $::env(FLOW_IN)
set ::clock_tree_built 1
source flow/setup.tcl
source flow/top/settings.tcl
source flow/top/backend_settings.tcl

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
# Signals up to TopMetal1. TopMetal2 carries only the supply.
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides [file rootname $::env(FLOW_IN)].guide
detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -output_drc           $::env(FLOW_OUT)/route_drc.rpt \
    -verbose 1

# A net that detailed routing takes higher than its global route can
# break an antenna rule that the repair on global routes did not foresee.
# Its gates then get diodes, and the router finishes the nets changed.
if {[check_antennas] > 0} {
    repair_antennas $pin_diode -ratio_margin $antenna_margin
    detailed_route \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer    [lindex [split $signal_layers -] 1] \
        -output_drc           $::env(FLOW_OUT)/route_drc.rpt \
        -verbose 1
}

# --------------------------------------------------------------------------
# Spare inputs tied again
# --------------------------------------------------------------------------
# Sign-off extracts the nets from the DEF. A spare island's tie net whose
# route met four ways on one layer at a pin came out of that extraction in
# two parts, although the router's own extraction and LVS find it whole,
# and routing it again gave the same route (run release_1_8). Each listed
# spare input moves to another tie net of its island, and both tie nets
# are routed again.
if {[llength $spare_reties]} {
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach {pin_name net_name} $spare_reties {
        lassign [split $pin_name /] inst_name term_name
        set inst [$block findInst $inst_name]
        set target [$block findNet $net_name]
        if {$inst eq "NULL" || $target eq "NULL"} { error "route: no spare $pin_name or tie net $net_name" }
        set iterm [$inst findITerm $term_name]
        set source [$iterm getNet]
        foreach object [list $inst $source $target] { $object setDoNotTouch 0 }
        $iterm disconnect
        $iterm connect $target
        foreach object [list $inst $source $target] { $object setDoNotTouch 1 }
        foreach net [list $source $target] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer    [lindex [split $signal_layers -] 1] \
        -output_drc           $::env(FLOW_OUT)/retie_drc.rpt \
        -verbose 1
    puts "route: [expr {[llength $spare_reties] / 2}] spare inputs tied again"
}

check_antennas -report_file $::env(FLOW_OUT)/antenna.rpt

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------
# Plain fill cells only, because decap cells placed here break Metal1
# spacing to the routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The checkpoint is written before any extraction, which drops the
# router's patches.
write_db  $::env(FLOW_OUT)/route.odb
write_def $::env(FLOW_OUT)/route.def
