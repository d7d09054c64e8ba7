# ==========================================================================
# cts.tcl : top clock trees, built under the shift constraints
# ==========================================================================

# In shift, scan_clk drives the dsp_clk, cfg_clk and ref_clk trees and the
# partitions through the clock muxes at the roots. The trees are built and
# timed on it, so that the top's registers of all three domains meet the
# partitions' arrival in shift as in functional mode, where the trees below
# the muxes are the same. Sign-off holds the port registers of shift to the
# mean arrival of them all.
set checkpoint $::env(FLOW_IN)
source flow/setup.tcl
source flow/top/settings.tcl
source flow/top/backend_settings.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers

# --------------------------------------------------------------------------
# North pins clear of the grid
# --------------------------------------------------------------------------
# The grid drops a via stack from each TopMetal1 strap onto the rail at the
# north edge, with pads on Metal2 to Metal5, and a pin under one is
# shorted to the supply. Such a pin moves along the edge to the nearest
# free track beside the strap.
set die_top   [[$block getDieArea] yMax]
set keep_out  [expr {round(0.5 * $dbu)}]
set pitch     [expr {round(0.48 * $dbu)}]
set pin_space [expr {round(2 * 0.48 * $dbu)}]
set straps    {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} continue
            if {[$sbox yMax] < $die_top} continue
            lappend straps [list [expr {[$sbox xMin] - $keep_out}] [expr {[$sbox xMax] + $keep_out}]]
        }
    }
}

proc pin_box {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc clear_of_pins {layer low high skip} {
    foreach other $::north_pins {
        if {$other eq $skip} continue
        lassign [pin_box $other] other_layer other_low other_bottom other_high
        if {$other_layer eq $layer && $low < $other_high + $::pin_space && $high > $other_low - $::pin_space} {
            return 0
        }
    }
    return 1
}

proc clear_of_straps {low high} {
    foreach strap $::straps {
        if {$low < [lindex $strap 1] && $high > [lindex $strap 0]} { return 0 }
    }
    return 1
}

set north_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} continue
    if {[lindex [pin_box $bterm] 4] >= $die_top} { lappend north_pins $bterm }
}
set moved 0
foreach bterm $north_pins {
    lassign [pin_box $bterm] layer low bottom high top
    if {[clear_of_straps $low $high]} continue
    set width [expr {$high - $low}]
    set found 0
    for {set step 1} {$step < 200 && !$found} {incr step} {
        set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $pitch}]
        set new_low [expr {$low + $shift}]
        set found [expr {[clear_of_straps $new_low [expr {$new_low + $width}]] &&
                         [clear_of_pins $layer $new_low [expr {$new_low + $width}] $bterm]}]
    }
    if {!$found} {
        error "cts: no free track near pin [$bterm getName]"
    }
    place_pin -pin_name [$bterm getName] -layer $layer \
        -location [list [expr {($new_low + $width / 2.0) / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}]] \
        -pin_size [list [expr {$width / double($dbu)}] [expr {($top - $bottom) / double($dbu)}]]
    incr moved
}
puts "cts: $moved north pins moved clear of the grid"

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------
# Every switching port meets a buffer. buffer_ports leaves out clock ports,
# so the net of scan_clk to the three clock muxes gets its buffer by hand.
buffer_ports -inputs -outputs
set scan_clk_pin [[$block findBTerm scan_clk] getBBox]
set scan_clk_buffer [insert_buffer -net scan_clk -buffer_cell sg13g2_buf_4 \
    -buffer_name scan_clk_port -net_name scan_clk_buffered \
    -location [list [expr {[$scan_clk_pin xMin] / double($dbu)}] \
                    [expr {[$scan_clk_pin yMin] / double($dbu) - 8.0}]]]

# --------------------------------------------------------------------------
# Gates and pair resets above their partitions
# --------------------------------------------------------------------------
# The clock gate and its enable register stand right above the
# partition's pclk pin, and the pair reset register and its scan mux above
# its rst_n pin, so that the branch into the partition and the reset net
# each leave the spine by the shortest way.
set pair_master [[ord::get_db] findMaster blw_pair]
set pair_height [$pair_master getHeight]

proc pin_centre {master name} {
    set box [[lindex [[$master findMTerm $name] getMPins] 0] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

proc place_above {patterns x y} {
    set placed 0
    foreach inst [$::block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr placed
            }
        }
    }
    if {$placed != [llength $patterns]} {
        error "cts: $placed cells for $patterns"
    }
}

# In the two-by-two arrangement each partition's pins face the spine from
# above or below, so the cells stand two rows off the partition's edge on
# the spine's side, and each column's two gates face each other across it.
proc pin_x {inst name} {
    set box [[$inst findITerm $name] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

foreach pair {a b c d} bit {0 1 2 3} {
    set inst [$block findInst u_pair_$pair]
    lassign [$inst getLocation] pair_x pair_y
    if {$arrangement eq "row"} {
        set spine_y [expr {$pair_y + $pair_height + round(2 * 3.78 * $dbu)}]
        set clock_x [expr {$pair_x + [pin_centre $pair_master pclk]}]
        set reset_x [expr {$pair_x + [pin_centre $pair_master rst_n]}]
    } else {
        set box [$inst getBBox]
        set spine_y [expr {[$inst getOrient] eq "MX" ? [$box yMin] - round(3 * 3.78 * $dbu)
                                                     : [$box yMax] + round(2 * 3.78 * $dbu)}]
        set clock_x [pin_x $inst pclk]
        set reset_x [pin_x $inst rst_n]
    }
    place_above [list u_clock_gate_$pair.u_cell u_pair_gate_$pair.gate_enable*] $clock_x $spine_y
    place_above [list u_pair_reset.u_pair_reset_mux_$pair.u_cell "u_pair_reset.pair_running\\\[$bit\\\]*"] \
        $reset_x $spine_y
}
detailed_placement
check_placement -verbose

source flow/top/clock_tree.tcl

write_db  $::env(FLOW_OUT)/tree.odb
