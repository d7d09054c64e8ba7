# ==========================================================================
# floorplan.tcl : pair outline, SRAM placement, keep-outs and pins
# ==========================================================================

source flow/setup.tcl
source flow/pair/settings.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Area estimate
# --------------------------------------------------------------------------
# Standard-cell area of the netlist, the growth of each flop when it
# becomes a scan flop, the spare islands and the SRAMs.
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_area   [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area  0.0
set scan_extra 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_dfrbp* [$master getName]]} {
        set scan_extra [expr {$scan_extra + $scan_area - $area}]
    }
}
source flow/spare_island.tcl
set spare_area  [expr {$spare_islands_planned * [island_area [ord::get_db]]}]
set routed_area [expr {($cell_area + $scan_extra) * (1.0 + $repair_growth) + $spare_area + $macro_area}]

# From release 1.4 the outline is release 1.3's, so that the block drops
# into the chip's floorplan unchanged. The estimate above is printed
# against it.
set row_height  3.78
set core_height [expr {$core_rows * $row_height}]
set sram_master [[ord::get_db] findMaster $sram]
set sram_width  [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

puts [format "floorplan: cells %.0f um2, scan %.0f um2, growth %.0f%%, spares %.0f um2, macros %.0f um2" \
          $cell_area $scan_extra [expr {100 * $repair_growth}] $spare_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, %.1f%% estimated at routing" \
          $core_width $core_height [expr {100 * $routed_area / ($core_width * $core_height)}]]

set rows  [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / 0.48)}]
initialize_floorplan -site CoreSite -rows $rows -sites $sites \
    -core_space [list $row_height $row_height $core_margin $core_margin]

set core    [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# --------------------------------------------------------------------------
# Tracks
# --------------------------------------------------------------------------
# Metal1 to Metal5 on the cells' grid of 0.48 by 0.42 um.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# --------------------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------------------
# Turned upright, each copy is 136.97 um wide and 702.83 um tall, with its
# pins on the edge that faces the centre of the partition. Both stand on
# the south edge, flush with the west and east edges of the core.
set copy_c [lindex [get_cells -hierarchical $copy_c_pattern -filter "ref_name == $sram"] 0]
set copy_u [lindex [get_cells -hierarchical $copy_u_pattern -filter "ref_name == $sram"] 0]
if {$copy_c eq "" || $copy_u eq ""} {
    error "floorplan: table copies $copy_c_pattern and $copy_u_pattern not found"
}

set copy_c_x $core_lx
set copy_u_x [expr {$core_lx + floor(($core_ux - $core_lx - $sram_height) / 0.48) * 0.48}]
place_macro -macro_name [get_full_name $copy_c] -location [list $copy_c_x $core_ly] \
    -orientation $copy_c_orient -exact
place_macro -macro_name [get_full_name $copy_u] -location [list $copy_u_x $core_ly] \
    -orientation $copy_u_orient -exact
foreach inst [list [get_full_name $copy_c] [get_full_name $copy_u]] {
    [$block findInst $inst] setPlacementStatus FIRM
}

# Rows are cut around each SRAM with a halo, which also leaves room at
# the pins for the hold delay cells of the macro inputs.
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# Every port faces the spine of the top, on the north edge.
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v \
    -exclude left:* -exclude right:* -exclude bottom:* \
    -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks
source flow/pin_order.tcl
follow_pin_order $pin_order_file

# --------------------------------------------------------------------------
# Checkpoint
# --------------------------------------------------------------------------
write_db  $::env(FLOW_OUT)/floorplan.odb
write_def $::env(FLOW_OUT)/floorplan.def
