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

if {$arrangement eq "row"} {
    set die_width  [snap [expr {4 * $pair_width + 3 * $pair_channel + 2 * $end_margin}] 0.48]
    set spine_low  [expr {$south_margin + $pair_height + $spine_channel}]
    set die_height [expr {ceil(($spine_low + $spine_height) / $row_height) * $row_height}]
} else {
    # Two partitions, the gap and two end margins across; a margin, a
    # partition, a channel, the spine, a channel, a partition and a margin
    # up, in the settings' whole rows. The spine is what the rows leave.
    set die_width   [snap [expr {2 * $pair_width + $pair_channel + 2 * $end_margin}] 0.48]
    set die_height  [expr {$die_rows * $row_height}]
    set spine_low   [expr {$south_margin + $pair_height + $spine_channel}]
    set spine_high  [expr {$die_height - $south_margin - $pair_height - $spine_channel}]
    set spine_height [expr {$spine_high - $spine_low}]
    puts [format "floorplan: spine %.2f to %.2f um, %.2f um tall" $spine_low $spine_high $spine_height]
}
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
if {$arrangement eq "row"} {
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
} else {
    # Two columns of two: the south row upright with its pins up, the north
    # row mirrored about the x axis with its pins down, both onto the spine.
    set west_x   [snap $end_margin 0.48]
    set column_x [list $west_x [expr {$west_x + $pair_width + ceil($pair_channel / 0.48) * 0.48}]]
    set row_y    [list $south_margin [expr {$die_height - $south_margin - $pair_height}]]
    foreach name $pair_names {
        lassign [dict get $pair_places $name] column row
        place_macro -macro_name $name -location [list [lindex $column_x $column] [lindex $row_y $row]] \
            -orientation [expr {$row ? "MX" : "R0"}] -exact
        [$block findInst $name] setPlacementStatus FIRM
        puts [format "floorplan: %s at %.2f, %.2f um, %s" $name [lindex $column_x $column] \
                  [lindex $row_y $row] [expr {$row ? "MX" : "R0"}]]
    }
    cut_rows

    # The top's cells stay in the spine and its two channels, so the rows
    # beside, below and above the partitions are blocked.
    set pair_top    [expr {$south_margin + $pair_height}]
    set pair_bottom [expr {$die_height - $south_margin - $pair_height}]
    create_blockage -region [list 0 0 $die_width $pair_top]
    create_blockage -region [list 0 $pair_bottom $die_width $die_height]
}

# --------------------------------------------------------------------------
# Port registers
# --------------------------------------------------------------------------
# The input registers of samples and transmit symbols are kept to the west
# end of the spine, and those of decisions and restored samples to the
# east end, each beside its pins. Other cells may share these regions.
proc end_region {name patterns x_low x_high {y_low ""} {y_high ""}} {
    if {$y_low eq ""}  { set y_low $::spine_low }
    if {$y_high eq ""} { set y_high $::die_height }
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x_low * $::dbu)}] [expr {round($y_low * $::dbu)}] \
        [expr {round($x_high * $::dbu)}] [expr {round($y_high * $::dbu)}]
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
if {$arrangement eq "row"} {
    end_region west_ports $west_registers 0 $end_region_width
    end_region east_ports $east_registers [expr {$die_width - $end_region_width}] $die_width
} else {
    # Each end region is as wide as its cells need at the settings'
    # density, across the spine and clear of the strip along the edge.
    proc region_width {patterns} {
        set area 0.0
        foreach inst [$::block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}]
                    break
                }
            }
        }
        set width [expr {$::end_region_gap + $area / ($::end_region_density * ($::spine_high - $::spine_low))}]
        puts [format "floorplan: %.0f um2 of cells for a region %.1f um wide" $area $width]
        return [snap $width 0.48]
    }
    set west_width [region_width $west_registers]
    set east_width [region_width $east_registers]
    end_region west_ports $west_registers $end_region_gap $west_width $spine_low $spine_high
    end_region east_ports $east_registers [expr {$die_width - $east_width}] \
        [expr {$die_width - $end_region_gap}] $spine_low $spine_high
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
if {$arrangement eq "row"} {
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
} else {
# Every signal pin in the settings' order down the west or east edge, on
# Metal3 and Metal5 in turn, each column centred on the spine's middle line
# at its middle pin and kept within the spine and its channels.
source flow/pin_order.tcl
set listed [dict create]
foreach edge {west east} pins [list $pins_west $pins_east] middle [list $middle_pin_west $middle_pin_east] {
    set names {}
    foreach entry $pins {
        if {[llength $entry] == 3} {
            lassign $entry bus first last
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$bus\[$bit\]" }
        } else {
            lappend names $entry
        }
    }
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} { error "floorplan: pin $name of the settings is no port" }
        if {[dict exists $listed $name]} { error "floorplan: pin $name listed twice" }
        dict set listed $name $edge
    }
    place_pins_down_edge $edge $names $middle [expr {($spine_low + $spine_high) / 2.0}] \
        $pair_top $pair_bottom $pin_layers_h $pin_pitch_tracks
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed [$bterm getName]]} { error "floorplan: port [$bterm getName] has no place" }
}
}

write_db  $::env(FLOW_OUT)/floorplan.odb
write_def $::env(FLOW_OUT)/floorplan.def
