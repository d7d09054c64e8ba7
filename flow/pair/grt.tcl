# ==========================================================================
# grt.tcl : pair port diodes, global route and antenna repair
# ==========================================================================

set checkpoint $::env(FLOW_IN)
set ::clock_tree_built 1
source flow/setup.tcl
source flow/pair/settings.tcl
source flow/pair/backend_settings.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Port diodes
# --------------------------------------------------------------------------
# The top's wires into an input pin are checked only against what the
# abstract states, so each input gets a diode beside its pin, inside the
# partition. Names take no brackets, which parasitics readers would take
# for a bus index.
set diode_master [[ord::get_db] findMaster $port_diode]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[[$block getCoreArea] yMax] - [$diode_master getHeight]}]
    set label [string map {[ _ ] {}} [$bterm getName]]
    set diode [odb::dbInst_create $block $diode_master port_diode_$label]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
puts "grt: $diodes port diodes"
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
# Without -allow_congestion the route stops on overflow, so a detailed
# route never starts from one.
global_route -congestion_report_file $::env(FLOW_OUT)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::env(FLOW_OUT)/setup_paths_routed.rpt

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT)/congestion_repair.rpt

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------
repair_antennas $port_diode -ratio_margin $antenna_margin
check_antennas -report_file $::env(FLOW_OUT)/antenna.rpt

# --------------------------------------------------------------------------
# Ties at the SRAMs
# --------------------------------------------------------------------------
# Repair gives each constant SRAM pin a tie cell of its own, some 250 to a
# copy, and takes shared ties apart again at every call. Once repair is
# done, up to eight pins of one copy share a tie, the Liberty
# fanout limit, which gives about 3,200 um2 back, and their nets are routed
# again.
global_route -start_incremental
set removed 0
set macros  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
    foreach kind {sg13g2_tielo sg13g2_tiehi} {
        set pins {}
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
            set iterms [$net getITerms]
            if {[llength $iterms] != 2} continue
            foreach other $iterms {
                if {$other ne $iterm && [[[$other getInst] getMaster] getName] eq $kind} {
                    set box [$iterm getBBox]
                    lappend pins [list $iterm [$other getInst] [$box yMin] [$box xMin]]
                }
            }
        }
        # Pins next to each other never share a tie: the router joined two
        # such pins (A_WEN and A_BIST_EN of copy C, 0.25 um apart) into a
        # Metal2 notch of 0.175 um that sign-off's DRC found (M2.b). Each
        # run of 16 pins by height gives one tie to its even pins and one
        # to its odd ones.
        set pins   [lsort -integer -index 2 [lsort -integer -index 3 $pins]]
        set groups {}
        for {set index 0} {$index < [llength $pins]} {incr index} {
            dict lappend groups [list [expr {$index / 16}] [expr {$index % 2}]] [lindex $pins $index]
        }
        foreach group [dict values $groups] {
            set shared [[lindex $group 0 0] getNet]
            foreach pin [lrange $group 1 end] {
                lassign $pin iterm tie
                set old [$iterm getNet]
                $iterm disconnect
                $iterm connect $shared
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old
                incr removed
            }
        }
    }
}
global_route -end_incremental
puts "grt: $removed SRAM tie cells removed, their pins share a neighbour's"

# --------------------------------------------------------------------------
# Reports and checkpoint
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::env(FLOW_OUT)/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 3 > $::env(FLOW_OUT)/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(FLOW_OUT)/electrical.rpt
source flow/pair/figures.tcl

write_db  $::env(FLOW_OUT)/grt.odb
write_def $::env(FLOW_OUT)/grt.def
write_guides $::env(FLOW_OUT)/grt.guide
