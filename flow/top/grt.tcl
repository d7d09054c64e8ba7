# ==========================================================================
# grt.tcl : top partition pin diodes, global route and repair
# ==========================================================================

set checkpoint $::env(FLOW_IN)
set ::clock_tree_built 1
source flow/setup.tcl
source flow/top/settings.tcl
source flow/top/backend_settings.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Diodes at the partitions
# --------------------------------------------------------------------------
# The partition's abstract carries no antenna values, so the check sees
# neither the gates behind its inputs nor that its outputs reach a
# diffusion only through its own metal. A diode stands beside each
# partition input pin, on the top's side, and beside each gate input that
# a partition output drives.
set diode_master [[ord::get_db] findMaster $pin_diode]
set diode_count  0

proc add_diode {net name x y} {
    set diode [odb::dbInst_create $::block $::diode_master $name]
    $diode setLocation [expr {max($x - [$::diode_master getWidth] / 2, 0)}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr ::diode_count
}

foreach pair $pair_names {
    set inst [$block findInst $pair]
    # The edge that holds the pins: the north edge upright, the south edge
    # of a partition mirrored about the x axis, whose diodes stand a row
    # below it.
    if {[$inst getOrient] eq "MX"} {
        set pair_top [expr {[[$inst getBBox] yMin] - [$diode_master getHeight]}]
    } else {
        set pair_top [[$inst getBBox] yMax]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin  [[$iterm getMTerm] getName]
        set name [string map {[ _ ] {}} ${pair}_$pin]
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $net pin_diode_$name [expr {([$box xMin] + [$box xMax]) / 2}] $pair_top
            continue
        }
        set load 0
        foreach other [$net getITerms] {
            if {![$other isInputSignal]} continue
            lassign [[$other getInst] getLocation] x y
            add_diode $net load_diode_${name}_[incr load] $x $y
        }
    }
}
puts "grt: $diode_count diodes at the partitions"
global_connect
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
# Capacity is cut most on Metal2, which the pins crowd, and on Metal3, the
# lowest horizontal layer over the rows.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(FLOW_OUT)/congestion.rpt -verbose

estimate_parasitics -global_routing
puts [format "grt: routed setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------
# Functional mode, setup at slow and hold at both corners, as after the
# tree. Slew and load keep a margin, because sign-off extracts the slow
# corner at 1.12 times the nominal capacitance that the flow estimates
# with (a 630 um net missed the slew limit by 2% at sign-off).
# From release 1.4 slew, load and setup are repaired with every layer's
# capacitance scaled by the settings' factor, and hold with the plain
# values, since the estimate fell short on the spine's long nets.
proc layer_rc_scaled {factor} {
    rename ::set_layer_rc ::plain_set_layer_rc
    proc ::set_layer_rc {args} [format {
        set at [lsearch $args -capacitance]
        if {$at >= 0} { lset args [expr {$at + 1}] [expr {[lindex $args [expr {$at + 1}]] * %s}] }
        plain_set_layer_rc {*}$args
    } $factor]
    source $::platform/setRC.tcl
    rename ::set_layer_rc {}
    rename ::plain_set_layer_rc ::set_layer_rc
}

source flow/top/reset_trees.tcl
global_route -start_incremental
layer_rc_scaled $wire_cap_factor
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $grt_setup_margin
layer_rc_scaled 1.0
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT)/congestion_repair.rpt

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------
repair_antennas $pin_diode -ratio_margin $antenna_margin
check_antennas -report_file $::env(FLOW_OUT)/antenna.rpt

estimate_parasitics -global_routing
puts [format "grt: repaired setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

write_db     $::env(FLOW_OUT)/grt.odb
write_def    $::env(FLOW_OUT)/grt.def
write_guides $::env(FLOW_OUT)/grt.guide
