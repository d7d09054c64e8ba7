# ==========================================================================
# floorplan_2x2_bad.tcl : placed derivative top spoiled for the check
# ==========================================================================
# Run on the placed blw_top_2x2, then the floorplan check on its output
# with floorplan_2x2_bad_settings.tcl. Each spoil below must show as the
# FAIL line listed for it in floorplan_2x2_bad.expected.

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Die two rows taller than the slot
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] \
    [expr {[$die yMax] + round(2 * 3.78 * $dbu)}]]
set die [$block getDieArea]

# North partition left upright
set pair_a [$block findInst u_pair_a]
lassign [$pair_a getLocation] x y
$pair_a setPlacementStatus PLACED
$pair_a setOrient R0
$pair_a setLocation $x $y
$pair_a setPlacementStatus FIRM

# East column moved 12 um east, so the columns stand 32 um apart
foreach name {u_pair_b u_pair_d} {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 12 * $dbu}] $y
    $inst setPlacementStatus FIRM
}

# North row 15 um higher, so its channel is 35 um wide
foreach name {u_pair_a u_pair_b} {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 15 * $dbu}]
    $inst setPlacementStatus FIRM
}

# A top cell inside the north row
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {400 * $dbu}] [expr {2400 * $dbu}]
        break
    }
}

# Pins: one to the north edge, one down the west edge below the spine's
# channel, one onto Metal4
proc move_pin {name layer x_low y_low x_high y_high} {
    set pin [lindex [[$::block findBTerm $name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    if {$layer eq ""} { set layer [[$box getTechLayer] getName] }
    odb::dbBox_destroy $box
    odb::dbBox_create $pin [$::tech findLayer $layer] $x_low $y_low $x_high $y_high
}
set half [expr {round(0.1 * $dbu)}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
move_pin cfg_in_valid "" [expr {$middle - $half}] [expr {[$die yMax] - 2 * $half}] \
    [expr {$middle + $half}] [$die yMax]
move_pin {rx_sample[0]} "" [$die xMin] [expr {600 * $dbu}] [expr {[$die xMin] + 2 * $half}] \
    [expr {600 * $dbu + 2 * $half}]
set box [lindex [[lindex [[$block findBTerm dec_valid] getBPins] 0] getBoxes] 0]
move_pin dec_valid Metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]

write_db $::env(FLOW_OUT)/floorplan_2x2_bad.odb
