# ==========================================================================
# spare_retie.tcl : release 1.8 re-tie of one spare input in blw_top
# ==========================================================================
# Ran inside the top's route stage at commit c25091d, after detailed
# routing, with the list below taken from the top's settings. The rebuilt
# layout of release 1.9 passes sign-off's parasitics item without it.

set spare_reties [dict get {
    row {spare_dsp12_a21oi0/B1 spare_dsp12_low3}
    2x2 {}
} $arrangement]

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

