# ==========================================================================
# route.tcl : changed nets routed with every other wire held
# ==========================================================================

# A scratch session from the edited DEF. Every other routed net becomes a
# special net with its shapes as special wires, which the router neither
# moves nor routes again, so the changed nets are routed around the wiring
# exactly as released. Only their wiring is kept, spliced into the DEF.
source eco/settings.tcl
source eco/wires.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out      $::env(FLOW_OUT)

set_thread_count $::env(FLOW_THREADS)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
foreach block_lef [split [string trim $::env(FLOW_BLOCK_LEF)]] {
    read_lef $block_lef
}
read_def $::env(FLOW_IN)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc fail {text} {
    puts "eco: FAIL $text"
    exit 1
}

set changed [dict create]
set record [open $::env(ECO_CHANGED)]
while {[gets $record name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail "changed net $name is not in the design" }
    dict set changed $name $net
}
close $record

# --------------------------------------------------------------------------
# Held wiring
# --------------------------------------------------------------------------
set held      0
set held_box  0
set shapes    [odb::new_dbWireShapeItr]
set shape     [odb::new_dbShape]
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                odb::dbSBox_create $swire [$shape getVia] $x $y NONE
            } else {
                odb::dbSBox_create $swire $via $x $y NONE
            }
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr held_box
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held as $held_box special shapes"

# --------------------------------------------------------------------------
# Route of the changed nets
# --------------------------------------------------------------------------
# The router keeps to the ECO's layers and cures antennas with metal alone,
# since a diode is a base-layer cell.
set cells_before [llength [$block getInsts]]
set_routing_layers -signal $eco_route_bottom-$eco_route_top
global_route -verbose
detailed_route -bottom_routing_layer $eco_route_bottom -top_routing_layer $eco_route_top \
    -bridge_antennas -no_timing -output_drc $out/route_drc.rpt -verbose 1
if {[llength [$block getInsts]] != $cells_before} {
    fail "the route added [expr {[llength [$block getInsts]] - $cells_before}] cells"
}

# --------------------------------------------------------------------------
# Checks of the new wiring
# --------------------------------------------------------------------------
set report [open $out/nets.rpt w]
puts $report [format "%-22s %5s %9s  %s" net pins "length" layers]
foreach name [dict keys $changed] {
    set net  [dict get $changed $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} { fail "$name has no wiring after the route" }
    set layers [dict create]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
            foreach box [$via getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    set beyond [lmap layer [dict keys $layers] { if {$layer in $eco_layers} continue; set layer }]
    set length [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]
    puts $report [format "%-22s %5d %9.1f  %s" $name [llength [$net getITerms]] $length [join [lsort [dict keys $layers]] " "]]
    puts [format "eco: routed %-22s %7.1f um on %s" $name $length [join [lsort [dict keys $layers]] " "]]
    if {[llength $beyond]} { fail "$name is routed on [join $beyond { }]" }
}
close $report

check_antennas -report_file $out/antenna.rpt

# The wiring of the changed nets, step by step, for their database
set record [open $out/wires.txt w]
foreach name [dict keys $changed] {
    puts $record [list $name [wire_dump [dict get $changed $name]]]
}
close $record

# The held shapes go again before the scratch DEF is written, because
# special wiring cannot carry every released shape, and only the changed
# nets are read from it.
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
write_def $out/scratch.def
