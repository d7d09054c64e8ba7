# ==========================================================================
# spares.tcl : spare-cell islands after global placement
# ==========================================================================

set checkpoint $::env(FLOW_IN)
source flow/setup.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/spare_island.tcl

proc um {value} { expr {round($value * $::dbu)} }
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# --------------------------------------------------------------------------
# Placed logic by clock
# --------------------------------------------------------------------------
# Standard cells placed by the global placer, and the flops of each clock
# with the clock net that most of them share, which is the root below any
# clock mux and above the gates.
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} continue
    lappend logic [centre $inst]
}

set domains [lsort -unique $scan_chain_clocks]
set register_domain [dict create]
foreach domain $domains {
    set flops($domain) {}
    set clock_count [dict create]
    set resets($domain) [dict create]
    foreach cell [all_registers -clock $domain -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
        lappend flops($domain) [centre $inst]
        dict incr clock_count [[$inst findITerm CLK] getNet]
        set reset [[$inst findITerm RESET_B] getNet]
        if {$reset ne "NULL"} { dict incr resets($domain) $reset }
    }
    set root($domain) [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_count] 0]
    foreach cell [all_registers -clock $domain] {
        dict set register_domain [$block findInst [get_full_name $cell]] $domain
    }
}

# --------------------------------------------------------------------------
# Logic by clock
# --------------------------------------------------------------------------
# A cell belongs to the clocks of the registers that its output reaches
# through other cells, and if it reaches none, to the clocks of those that
# feed it. Clock pins, asynchronous resets and the scan path carry no data
# of a clock. Ports count as points of their cells' clocks, since their
# buffers are placed at the pins after this stage.
proc data_input {iterm} {
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" &&
          ![regexp {^(CLK|RESET_B|SCD|SCE|rst_n|scan_.*)$} [[$iterm getMTerm] getName]]}
}
proc walk {start direction} {
    set marks [dict create]
    dict for {domain nets} $start {
        set queue $nets
        set seen [dict create]
        while {[llength $queue]} {
            set net   [lindex $queue end]
            set queue [lrange $queue 0 end-1]
            if {[dict exists $seen $net] || [$net isSpecial]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[dict exists $::register_domain $inst] || [[$inst getMaster] isBlock]} continue
                if {$direction eq "up" && [$iterm isOutputSignal]} {
                    dict set marks $inst $domain 1
                    foreach input [$inst getITerms] {
                        if {[data_input $input] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
                    }
                } elseif {$direction eq "down" && [data_input $iterm]} {
                    dict set marks $inst $domain 1
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                    }
                }
            }
        }
    }
    return $marks
}
set ends   [dict create]
set starts [dict create]
foreach inst [$block getInsts] {
    set domain [expr {[dict exists $register_domain $inst] ? [dict get $register_domain $inst] :
                      [[$inst getMaster] isBlock] ? $spare_default_domain : ""}]
    if {$domain eq ""} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {[data_input $iterm]} { dict lappend ends $domain [$iterm getNet] }
        if {[$iterm isOutputSignal]} { dict lappend starts $domain [$iterm getNet] }
    }
}
set fanout [walk $ends up]
set fanin  [walk $starts down]
# Repeaters go on long nets later, so a net of a clock longer than the
# step below also counts at points along the way from its driver to each
# data load. Loads on resets and the scan path need no spare flop. In the
# partition the points lie on both L-shaped paths from driver to load,
# because nets to the SRAM pins run along the channel between the copies
# and their repeaters stood up to 230 um from the diagonal (run
# pair_fit_1_8). The top's spine keeps the diagonal.
set net_step 60.0
proc pin_point {term} {
    if {[string match *dbBTerm $term]} {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
    if {[[[$term getInst] getMaster] isBlock]} {
        lassign [$term getAvgXY] found x y
        if {!$found} { return {} }
        return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    }
    centre [$term getInst]
}
proc net_points {net} {
    set points {}
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [pin_point $iterm]
            if {![llength $driver]} { return {} }
        } elseif {[data_input $iterm] && [llength [set point [pin_point $iterm]]]} {
            lappend loads $point
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set driver [pin_point $bterm] } else { lappend loads [pin_point $bterm] }
    }
    if {$driver eq ""} { return $loads }
    lassign $driver x0 y0
    foreach load $loads {
        lassign $load x1 y1
        if {$::env(FLOW_LEVEL) ne "pair"} {
            set steps [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / $::net_step)}]
            for {set step 1} {$step <= $steps} {incr step} {
                set share [expr {$step / double($steps + 1)}]
                lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
            }
            lappend points $load
            continue
        }
        foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
            lassign $corner xc yc
            foreach {xa ya xb yb} [list $x0 $y0 $xc $yc $xc $yc $x1 $y1] {
                set steps [expr {int((abs($xb - $xa) + abs($yb - $ya)) / $::net_step)}]
                for {set step 1} {$step <= $steps} {incr step} {
                    set share [expr {$step / double($steps + 1)}]
                    lappend points [list [expr {$xa + $share * ($xb - $xa)}] [expr {$ya + $share * ($yb - $ya)}]]
                }
            }
            lappend points $corner
        }
        lappend points $load
    }
    return $points
}
foreach domain $domains { set domain_points($domain) {} }
foreach inst [$block getInsts] {
    if {[dict exists $register_domain $inst]} {
        set marks [dict create [dict get $register_domain $inst] 1]
    } else {
        set marks [expr {[dict exists $fanout $inst] ? [dict get $fanout $inst] :
                         [dict exists $fanin $inst] ? [dict get $fanin $inst] : {}}]
    }
    foreach domain [dict keys $marks] {
        if {$domain ni $domains} continue
        if {![[$inst getMaster] isBlock]} { lappend domain_points($domain) [centre $inst] }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
            lappend domain_points($domain) {*}[net_points $net]
        }
    }
}
foreach domain $domains {
    puts [format "spares: %s, %d flops and %d points of logic, clock net %s" $domain \
              [llength $flops($domain)] [llength $domain_points($domain)] [$root($domain) getName]]
}

# --------------------------------------------------------------------------
# Island sites
# --------------------------------------------------------------------------
# In the partition an island stands on the placed cell nearest its aim, so
# that it lands on rows among the logic and never on an SRAM. The top's
# spine has rows from edge to edge.
proc nearest_logic {x y} {
    set best {}
    set best_distance 1e12
    foreach point $::logic {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $point
        }
    }
    return $best
}

set islands {}
set island_count [dict create $spare_default_domain -1]
proc add_island {name domain x y {snap 1}} {
    if {$::spare_snap_to_logic && $snap} {
        lassign [nearest_logic $x $y] x y
    }
    lappend ::islands [list $name $domain $x $y]
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
}

set logic_x [lmap point $logic {lindex $point 0}]
set logic_y [lmap point $logic {lindex $point 1}]
lassign $spare_extent_trim trim_west trim_east trim_south trim_north
set x_low  [percentile $logic_x $trim_west]
set x_high [percentile $logic_x [expr {1.0 - $trim_east}]]
if {$spare_extent_to_die} {
    set x_low  [expr {[[$block getCoreArea] xMin] / double($dbu)}]
    set x_high [expr {[[$block getCoreArea] xMax] / double($dbu)}]
}
set y_low  [percentile $logic_y $trim_south]
set y_high [percentile $logic_y [expr {1.0 - $trim_north}]]
puts [format "spares: placed logic %.0f to %.0f um across, %.0f to %.0f um up" $x_low $x_high $y_low $y_high]

if {$::env(FLOW_LEVEL) eq "pair"} {
    # Grid over the logic
    lassign $spare_grid columns rows
    set step_x [expr {($x_high - $x_low) / $columns}]
    set step_y [expr {($y_high - $y_low) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            add_island g$row$column pclk [expr {$x_low + ($column + 0.5) * $step_x}] \
                [expr {$y_low + ($row + 0.5) * $step_y}]
        }
    }

    # Beside each SRAM's pin edge, outside its halo
    foreach name {c u} pattern [list $copy_c_pattern $copy_u_pattern] {
        set sram_inst [$block findInst [get_full_name [lindex [get_cells -hierarchical $pattern -filter "ref_name == $sram"] 0]]]
        set box [$sram_inst getBBox]
        set pins_x {}
        set pins_y {}
        foreach mterm [[$sram_inst getMaster] getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} continue
            set iterm [$sram_inst findITerm [$mterm getName]]
            if {[$iterm getNet] eq "NULL"} continue
            lassign [$iterm getAvgXY] found px py
            if {!$found} continue
            lappend pins_x [expr {$px / double($dbu)}]
            lappend pins_y [expr {$py / double($dbu)}]
        }
        set pin_x [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x]}]
        set pin_y [expr {[tcl::mathop::+ {*}$pins_y] / [llength $pins_y]}]
        set side  [expr {abs($pin_x - [$box xMin] / double($dbu)) < abs($pin_x - [$box xMax] / double($dbu)) ? -1 : 1}]
        set x     [expr {$pin_x + $side * ([lindex $macro_halo 0] + $spare_sram_gap)}]
        add_island sram_$name pclk $x $pin_y
    }
} elseif {$arrangement eq "row"} {
    # Row along the spine, one island at the banks and the executor. The
    # row's height is that of every point of logic, the partitions' pins
    # below the spine and the ports above it included.
    set all_y {}
    foreach domain $domains {
        lappend all_y {*}[lmap point $domain_points($domain) {lindex $point 1}]
    }
    set y_low  [tcl::mathfunc::min {*}$all_y]
    set y_high [tcl::mathfunc::max {*}$all_y]
    set half_height [expr {($y_high - $y_low) / 2.0}]
    set pitch  [expr {2.0 * ($spare_reach - $spare_margin - $half_height - $spare_row_slack)}]
    set y_mid  [expr {($y_low + $y_high) / 2.0}]
    set anchor_x {}
    foreach inst [$block getInsts] {
        foreach pattern $spare_anchor_dsp {
            if {[string match $pattern [$inst getName]]} { lappend anchor_x [lindex [centre $inst] 0] }
        }
    }
    set anchor [expr {[tcl::mathop::+ {*}$anchor_x] / [llength $anchor_x]}]
    set first  [expr {int(ceil(($x_low - $anchor) / $pitch))}]
    set last   [expr {int(floor(($x_high - $anchor) / $pitch))}]
    if {$anchor + $first * $pitch - $x_low > $pitch / 2.0} { incr first -1 }
    if {$x_high - ($anchor + $last * $pitch) > $pitch / 2.0} { incr last }
    set index 0
    for {set step $first} {$step <= $last} {incr step} {
        set x [expr {min(max($anchor + $step * $pitch, $x_low), $x_high)}]
        add_island [format dsp%02d $index] dsp_clk $x $y_mid
        incr index
    }
    dict set island_count dsp_clk [expr {$index - 1}]
    puts [format "spares: dsp_clk islands %.0f um apart, banks and executor at %.0f um" $pitch $anchor]

    # One island at each other clock's own logic
    foreach {domain name patterns} $spare_anchor_other {
        set points {}
        foreach inst [$block getInsts] {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} { lappend points [centre $inst] }
            }
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        add_island $name $domain $x $y
        dict set island_count $domain 0
    }
} else {
    # Rows of each clock over the extent of its own logic. A row serves a
    # band of that logic, so its pitch is twice the reach less the margins
    # and half the band's height. Each clock takes the number of rows that
    # needs the fewest islands, which gives dsp_clk one row in each half of
    # the spine, because a single row cannot reach both channels.
    foreach {domain name patterns} $spare_anchor_other {
        set plain_name($domain) $name
        set anchor_patterns($domain) $patterns
    }
    foreach domain $domains {
        set xs    [lmap point $domain_points($domain) {lindex $point 0}]
        set ys    [lmap point $domain_points($domain) {lindex $point 1}]
        set west  [tcl::mathfunc::min {*}$xs]
        set east  [tcl::mathfunc::max {*}$xs]
        set south [tcl::mathfunc::min {*}$ys]
        set north [tcl::mathfunc::max {*}$ys]
        set best  {}
        for {set rows 1} {$rows <= 4} {incr rows} {
            set pitch [expr {2.0 * ($spare_reach - $spare_margin - ($north - $south) / (2.0 * $rows) - $spare_row_slack)}]
            if {$pitch <= 0} continue
            set columns [expr {max(1, int(ceil(($east - $west) / $pitch)))}]
            if {$best eq "" || $rows * $columns < [lindex $best 0] * [lindex $best 1]} {
                set best [list $rows $columns $pitch]
            }
        }
        if {$best eq ""} { error "spares: $domain logic is too tall for rows of islands" }
        lassign $best rows columns pitch
        set step_x [expr {($east - $west) / $columns}]
        set step_y [expr {($north - $south) / $rows}]
        puts [format "spares: %s islands in %s of %d, %.0f um apart (pitch at most %.0f um), %.0f um of height a row" \
                  $domain [expr {$rows == 1 ? "one row" : "$rows rows"}] $columns $step_x $pitch $step_y]

        # Sites south row first, each row west to east
        set sites {}
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                lappend sites [list [expr {$west + ($column + 0.5) * $step_x}] [expr {$south + ($row + 0.5) * $step_y}]]
            }
        }

        # The site nearest a clock's own anchor logic takes the clock's
        # plain name (cfg beside the configuration decoder), and the others
        # are numbered in order.
        set nearest -1
        if {[info exists anchor_patterns($domain)]} {
            set points {}
            foreach inst [$block getInsts] {
                foreach pattern $anchor_patterns($domain) {
                    if {[string match $pattern [$inst getName]]} { lappend points [centre $inst] }
                }
            }
            set anchor_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
            set anchor_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
            set best_distance 1e12
            for {set index 0} {$index < [llength $sites]} {incr index} {
                lassign [lindex $sites $index] x y
                set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set nearest $index
                }
            }
        }
        set prefix [dict get $spare_prefix $domain]
        set number [expr {$nearest < 0 ? 0 : 1}]
        for {set index 0} {$index < [llength $sites]} {incr index} {
            lassign [lindex $sites $index] x y
            if {$index == $nearest} {
                add_island $plain_name($domain) $domain $x $y
            } else {
                add_island [format %s%02d $prefix $number] $domain $x $y
                incr number
            }
        }
        dict set island_count $domain [expr {[llength $sites] - 1}]
    }
}

# --------------------------------------------------------------------------
# Reach
# --------------------------------------------------------------------------
# Islands are added where a cell is farther from every island than the
# reach less a margin for legalization, or a flop farther from every island
# of its own clock. Each lands on the middle of the cells that it takes in.
proc uncovered {points domain} {
    set reach [expr {$::spare_reach - $::spare_margin}]
    set left {}
    foreach point $points {
        lassign $point x y
        set covered 0
        foreach island $::islands {
            lassign $island name island_domain ix iy
            if {$domain ne "" && $island_domain ne $domain} continue
            if {abs($ix - $x) + abs($iy - $y) <= $reach} { set covered 1; break }
        }
        if {!$covered} { lappend left $point }
    }
    return $left
}

proc cover {points domain} {
    set reach [expr {$::spare_reach - $::spare_margin}]
    set added 0
    while {[llength [set left [uncovered $points $domain]]]} {
        lassign [lindex [lsort -real -index 0 $left] 0] seed_x seed_y
        set near {}
        foreach point $left {
            lassign $point x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} { lappend near $point }
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $near {lindex $point 0}]] / [llength $near]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $near {lindex $point 1}]] / [llength $near]}]
        if {abs($x - $seed_x) + abs($y - $seed_y) > $reach} {
            set x $seed_x
            set y $seed_y
        }

        # The middle can fall where no logic stands, and the nearest logic
        # can then lie out of the seed's reach. The island then goes to
        # the seed itself.
        set snap 1
        if {$::spare_snap_to_logic} {
            lassign [nearest_logic $x $y] snap_x snap_y
            if {abs($snap_x - $seed_x) + abs($snap_y - $seed_y) > $reach} {
                set x $seed_x
                set y $seed_y
                set snap 0
            }
        }
        set owner [expr {$domain eq "" ? $::spare_default_domain : $domain}]
        dict incr ::island_count $owner
        add_island [format %s%02d [dict get $::spare_prefix $owner] [dict get $::island_count $owner]] $owner $x $y $snap
        incr added
        if {$added > 40} { error "spares: reach not met after 40 added islands" }
    }
    return $added
}

foreach domain $domains {
    set added [cover $domain_points($domain) $domain]
    puts "spares: $added islands added for the reach of $domain logic"
}
set added [cover $logic ""]
puts "spares: $added islands added for the reach of the logic"

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------
# Each island is a block of cells around its site that the legalizer
# spreads into the rows. Combinational spares and the ties are kept from
# repair; the flops stay free so that the tree builder can clock them.
set scan_en [[$block findBTerm scan_en] getNet]
set spare_area 0.0
set width  [expr {8 * 0.48}]
set height 3.78

# The nearest reset net of the clock with room under the fan-out limit of
# 8, or the nearest of all if none has room, which placement's repair then
# buffers.
proc reset_net {domain x y} {
    set best [nearest_reset $domain $x $y 8]
    if {$best eq ""} { set best [nearest_reset $domain $x $y 1000000] }
    if {$best eq ""} { error "spares: no $domain reset net near $x $y" }
    return $best
}
# A register without a reset has its pin tied high, often behind buffers.
# At the top a synchronizer's own reset comes straight from rst_n, which
# does not suit a spare flop; the partition's reset port is synchronized
# in the top.
proc unsuited_reset {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set master [[$driver getInst] getMaster]
        if {[string match sg13g2_tie* [$master getName]]} { return 1 }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return 1 }
    }
    expr {!$::spare_reset_from_port}
}
# The reset of a reset synchronizer's stages is the unsynchronized one.
proc resets_synchronizer {net} {
    foreach iterm [$net getITerms] {
        if {[string match *reset_sync.*_stage* [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}
proc nearest_reset {domain x y limit} {
    set best {}
    set best_distance 1e12
    dict for {net count} $::resets($domain) {
        set loads [llength [$net getITerms]]
        if {$loads > $limit} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [unsuited_reset $net] || [resets_synchronizer $net]} continue
        lassign [centre [$driver getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    return $best
}

set total 0
foreach island $islands {
    lassign $island name domain x y
    set slot 0
    set ties {}
    for {set index 0} {$index < $tie_cells} {incr index} {
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${name}_tie$index]
        set net [odb::dbNet_create $block spare_${name}_low$index]
        [$tie findITerm L_LO] connect $net
        lappend ties [list $tie $net]
    }
    set tied 0
    set cells [lmap tie $ties {lindex $tie 0}]
    foreach {kind master_name count pins} $island_cells {
        set master [$db findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${name}_$kind$index]
            lappend cells $inst
            foreach pin $pins {
                lassign [lindex $ties [expr {$tied / $tie_load_limit}]] tie net
                [$inst findITerm $pin] connect $net
                incr tied
            }
            if {$kind eq "dff"} {
                set q [odb::dbNet_create $block spare_${name}_$kind${index}_q]
                [$inst findITerm Q] connect $q
                [$inst findITerm SCD] connect $q
                [$inst findITerm SCE] connect $scan_en
                [$inst findITerm CLK] connect $root($domain)
                [$inst findITerm RESET_B] connect [reset_net $domain $x $y]
            } else {
                $inst setDoNotTouch 1
            }
        }
    }
    foreach tie $ties {
        [lindex $tie 0] setDoNotTouch 1
        [lindex $tie 1] setDoNotTouch 1
    }

    # A port register region is a fence, which would push an island on its
    # site out into the channels and out of reach of the pins' buffers. The
    # island joins the region instead.
    if {[info exists spare_join_regions] && $spare_join_regions} {
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {[um $x] < [$box xMin] || [um $x] > [$box xMax] || [um $y] < [$box yMin] || [um $y] > [$box yMax]} continue
                set group [lindex [$region getGroups] 0]
                foreach inst $cells { $group addInst $inst }
                puts "spares: island $name joins region [$region getName]"
            }
        }
    }

    # Block of cells, four to a row, centred on the site. Kinds with one
    # cell an island take the middle slots, so that they stand nearest the
    # site, from which the reach was planned.
    set single_names {}
    foreach {kind master_name count pins} $island_cells {
        if {$count == 1} { lappend single_names spare_${name}_${kind}0 }
    }
    set single {}
    set others {}
    foreach inst $cells {
        if {[$inst getName] in $single_names} { lappend single $inst } else { lappend others $inst }
    }
    set middle {5 6 9 10 13 14}
    set order  [lrepeat [llength $cells] {}]
    foreach inst $single slot_index $middle {
        if {$inst ne ""} { lset order $slot_index $inst }
    }
    set free [lsearch -all -exact $order {}]
    foreach inst $others slot_index $free {
        lset order $slot_index $inst
    }
    foreach inst $order {
        set column [expr {$slot % 4}]
        set row    [expr {$slot / 4}]
        $inst setLocation [um [expr {$x + ($column - 1.5) * $width}]] [um [expr {$y + ($row - 2) * $height}]]
        $inst setPlacementStatus PLACED
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        incr slot
        incr total
    }
    puts [format "spares: island %-8s %-8s at %7.1f %7.1f" $name $domain $x $y]
}
puts [format "spares: %d islands, %d cells, %.0f um2" [llength $islands] $total $spare_area]
if {[info exists spare_islands_planned] && [llength $islands] > $spare_islands_planned} {
    error "spares: [llength $islands] islands, and the outline allows for $spare_islands_planned"
}

write_db  $::env(FLOW_OUT)/spares.odb
write_def $::env(FLOW_OUT)/spares.def
