# ==========================================================================
# floorplan.tcl : top outline, partitions, spine and pins
# ==========================================================================

source flow/setup.tcl
source flow/top/settings.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# 4 partitions, 3 channels and two end margins across; south margin,
# partition, channel and spine up. The core is the die: the top has no
# ring, and its rows are kept to the spine by a blockage.
set pair_master [$db findMaster blw_pair]
set pair_width  [expr {[$pair_master getWidth] / double($dbu)}]
set pair_height [expr {[$pair_master getHeight] / double($dbu)}]
set row_height  3.78

set die_width  [snap [expr {4 * $pair_width + 3 * $pair_channel + 2 * $end_margin}] 0.48]
set spine_low  [expr {$south_margin + $pair_height + $spine_channel}]
set die_height [expr {ceil(($spine_low + $spine_height) / $row_height) * $row_height}]
set rows  [expr {round($die_height / $row_height)}]
set sites [expr {round($die_width / 0.48)}]

puts [format "floorplan: partitions %.2f x %.2f um, die %.2f x %.2f um" \
          $pair_width $pair_height $die_width $die_height]
initialize_floorplan -site CoreSite -rows $rows -sites $sites -core_space 0

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------
# West to east along the south, unrotated, pins up to the spine.
set x $end_margin
foreach name $pair_names {
    place_macro -macro_name $name -location [list [snap $x 0.48] $south_margin] \
        -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    set x [expr {$x + $pair_width + $pair_channel}]
}
cut_rows

# The top's cells stay in the spine and the channel below it, so the
# rows beside and below the partitions are blocked.
set pair_top [expr {$south_margin + $pair_height}]
create_blockage -region [list 0 0 $die_width $pair_top]

# --------------------------------------------------------------------------
# Port registers
# --------------------------------------------------------------------------
# The input registers of samples and transmit symbols are kept to the west
# end of the spine, and those of decisions and restored samples to the
# east end, each beside its pins. Other cells may share these regions.
proc end_region {name patterns x_low x_high} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x_low * $::dbu)}] [expr {round($::spine_low * $::dbu)}] \
        [expr {round($x_high * $::dbu)}] [expr {round($::die_height * $::dbu)}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach pattern $patterns {
        foreach inst [$::block getInsts] {
            if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
                $group addInst $inst
                incr count
            }
        }
    }
    puts "floorplan: $count port registers in $name"
}
end_region west_ports $west_registers 0 $end_region_width
end_region east_ports $east_registers [expr {$die_width - $end_region_width}] $die_width

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# Samples and transmit symbols enter at the west end of the spine, and
# decisions and restored samples at its east end, beside their registers.
# Configuration, stop and wake, clocks, resets and scan are on the north.
set west {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side north
    foreach pattern $west_ports { if {[string match $pattern $name]} { set side west } }
    foreach pattern $east_ports { if {[string match $pattern $name]} { set side east } }
    lappend $side $name
}
set spine_range "[expr {round($spine_low)}]-[expr {round($die_height)}]"
set_io_pin_constraint -pin_names $west  -region left:$spine_range
set_io_pin_constraint -pin_names $east  -region right:$spine_range
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v \
    -exclude bottom:* -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks
source flow/pin_order.tcl
follow_pin_order $pin_order_file

write_db  $::env(FLOW_OUT)/floorplan.odb
write_def $::env(FLOW_OUT)/floorplan.def
