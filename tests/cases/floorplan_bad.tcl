# ==========================================================================
# floorplan_bad.tcl : placed pair spoiled for the floorplan check
# ==========================================================================
# Run on a placed pair, then the floorplan check on its output, which must
# fail on: an outline 30% wider, which also puts the top's die off 2:1,
# copy U in R0, a pin on the west edge, a cell in an SRAM halo and a chain
# cut in two. With floorplan_bad_settings.tcl the settings
# also fail (signals up to TopMetal1, utilization target 0.60).

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
    [expr {[$die xMin] + round(1.3 * [$die dx])}] [$die yMax]]

set copy_u [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] *u_table_u*] 0]
set copy_u [$block findInst $copy_u]
$copy_u setPlacementStatus PLACED
$copy_u setOrient R0
$copy_u setPlacementStatus FIRM

set pin [lindex [[$block findBTerm in_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 [expr {600 * $dbu}] [expr {round(0.2 * $dbu)}] [expr {600 * $dbu + round(0.2 * $dbu)}]

set buffer [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] rebuffer*] 0]
set buffer [$block findInst $buffer]
set macro  [[$copy_u getBBox] xMin]
$buffer setLocation [expr {$macro + 10 * $dbu}] [expr {[[$copy_u getBBox] yMax] + $dbu}]

foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        [$inst findITerm SCD] disconnect
        break
    }
}

write_db $::env(FLOW_OUT)/floorplan_bad.odb
