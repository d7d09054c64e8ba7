# ==========================================================================
# check_floorplan.tcl : placed design and settings against the floorplan
# ==========================================================================

set checkpoint $::env(FLOW_IN)
source flow/setup.tcl
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS)
              : "flow/$::env(FLOW_LEVEL)/settings.tcl"}]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc check {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}
proc um {value} {
    expr {$value / double($::dbu)}
}
proc level_of {layer} {
    [$::tech findLayer $layer] getRoutingLevel
}
proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]}
}

# --------------------------------------------------------------------------
# Targets of the plan
# --------------------------------------------------------------------------
# Both outlines are release 1.3's, exactly: the pair 726.24 x 1326.78 um
# (349 rows) at 53% within one point with its spare islands, SRAMs upright
# in the south-west and south-east corners with their pins facing the
# logic, every pin north, signals to Metal5, grid on Metal5 and TopMetal1,
# four chains on pclk. The top 3064.80 x 1568.70 um with the partitions in
# a row along the south and channels of 30 um at most, samples and
# transmit symbols west, restored samples and decisions east, the rest
# north, signals to TopMetal1, grid on TopMetal2, four chains (two
# dsp_clk, one cfg_clk, one ref_clk). The die stands at about 2:1.
#
# The derivative blw_top_2x2 takes the second PHY's slot of its own locked
# limits instead of the specification's floorplan: the die 1532.64 x
# 3107.16 um (822 rows), two columns of two partitions about a spine across
# the middle, the north row MX and the south row R0, 20 um between the
# columns and between each row and the spine, and every signal pin on the
# west or east edge beside the spine, on Metal3 or Metal5. Its layers and
# chains are those of blw_top.
set level $::env(FLOW_LEVEL)
set derivative [expr {$level eq "top" && $arrangement eq "2x2"}]
set outline_release "release 1.3's"
set aspect_range {1.9 2.1}
if {$level eq "pair"} {
    set outline      {726.24 1326.78}
    set core_rows_planned 349
    set utilization  {0.40 0.55}
    set top_signal   Metal5
    set supply_set   {Metal1 Metal5 TopMetal1}
    set chain_clocks {pclk pclk pclk pclk}
} else {
    set outline      {3064.80 1568.70}
    set top_signal   TopMetal1
    set supply_set   {Metal1 TopMetal1 TopMetal2}
    set chain_clocks {dsp_clk dsp_clk cfg_clk ref_clk}
}
if {$derivative} {
    set outline         {1532.64 3107.16}
    set outline_release "release 1.7's"
    set slot_limits     signoff/blw_top_2x2.limits.toml
    set planned_gap     20.0
    set planned_channel 20.0
    set pin_layers      {Metal3 Metal5}
}

# --------------------------------------------------------------------------
# Outline and utilization
# --------------------------------------------------------------------------
set width  [um [$die dx]]
set height [um [$die dy]]
check [expr {abs($width - [lindex $outline 0]) < 0.005}] \
    [format "outline width %.2f um, %s %.2f" $width $outline_release [lindex $outline 0]]
check [expr {abs($height - [lindex $outline 1]) < 0.005}] \
    [format "outline height %.2f um, %s %.2f" $height $outline_release [lindex $outline 1]]

# The top's die, as its floorplan derives it from the partition's outline
# and the top's settings, which a separate interpreter reads.
if {$level eq "pair"} {
    set top [interp create]
    $top eval [list source flow/top/settings.tcl]
    set die_width  [expr {round((4 * $width + 3 * [$top eval set pair_channel]
                                + 2 * [$top eval set end_margin]) / 0.48) * 0.48}]
    set die_height [expr {[$top eval set south_margin] + $height + [$top eval set spine_channel]
                          + [$top eval set spine_height]}]
    set die_height [expr {ceil($die_height / 3.78) * 3.78}]
    interp delete $top
} else {
    set die_width  $width
    set die_height $height
}

set aspect [expr {$die_width / $die_height}]
lassign $aspect_range aspect_low aspect_high
if {$derivative} {
    # The derivative's die is held to the slot in its locked limits, and
    # its aspect only reported.
    set goals [dict create]
    if {[file readable $slot_limits]} {
        set channel [open $slot_limits]
        set section ""
        set figure  ""
        foreach line [split [read $channel] "\n"] {
            set line [string trim $line]
            if {[string match {\[*} $line]} {
                set section $line
                set figure  ""
            } elseif {$section eq {[[goal]]}} {
                regexp {^figure\s*=\s*"([^"]+)"} $line -> figure
                if {[regexp {^max\s*=\s*([0-9.]+)\s*(#.*)?$} $line -> most]} { dict set goals $figure $most }
            }
        }
        close $channel
    }
    foreach figure {die_width_um die_height_um} size [list $die_width $die_height] {
        if {![dict exists $goals $figure]} {
            check 0 "$figure: no maximum in $slot_limits"
            continue
        }
        set most [dict get $goals $figure]
        check [expr {$size <= $most}] [format "%s %.2f um, slot at most %s um" $figure $size $most]
    }
    puts [format "      aspect %.3f, not held to %.1f to %.1f in the second PHY's slot" \
              $aspect $aspect_low $aspect_high]
} else {
    check [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
        [format "die %.2f x %.2f um, aspect %.3f, within %.1f to %.1f" \
             $die_width $die_height $aspect $aspect_low $aspect_high]
}

if {$level eq "pair"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set used [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
    lassign $utilization least most
    check [expr {$core_rows == $core_rows_planned}] \
        [format "core of %d rows in the settings, release 1.3's %d" $core_rows $core_rows_planned]
    check [expr {$used >= $least && $used <= $most}] \
        [format "placed utilization %.1f%%, within %.0f%% to %.0f%% before the tree" \
             [expr {100 * $used}] [expr {100 * $least}] [expr {100 * $most}]]
}

# --------------------------------------------------------------------------
# Macros and keep-outs
# --------------------------------------------------------------------------
if {$level eq "pair"} {
    set copy_c [lindex [get_cells -hierarchical $copy_c_pattern -filter "ref_name == $sram"] 0]
    set copy_u [lindex [get_cells -hierarchical $copy_u_pattern -filter "ref_name == $sram"] 0]
    set copy_c [$block findInst [get_full_name $copy_c]]
    set copy_u [$block findInst [get_full_name $copy_u]]
    set box_c  [$copy_c getBBox]
    set box_u  [$copy_u getBBox]
    check [expr {[$copy_c getOrient] eq "R90"}] "copy C is R90 with its pins on its east edge ([$copy_c getOrient])"
    check [expr {[$copy_u getOrient] eq "MXR90"}] "copy U is MXR90 with its pins on its west edge ([$copy_u getOrient])"
    check [expr {[$box_c yMin] == [$core yMin] && [$box_u yMin] == [$core yMin]}] \
        "both copies stand on the south edge of the core"
    set west [um [expr {[$box_c xMin] - [$core xMin]}]]
    set east [um [expr {[$core xMax] - [$box_u xMax]}]]
    check [expr {$west < 0.48 && $east < 0.48}] \
        [format "copy C flush west and copy U flush east (gaps %.2f and %.2f um)" $west $east]

    # A halo free of cells round each SRAM
    lassign $macro_halo halo_x halo_y
    foreach macro [list $copy_c $copy_u] {
        set box [$macro getBBox]
        set keep [odb::Rect]
        $keep init [expr {[$box xMin] - round($halo_x * $dbu) + 1}] [expr {[$box yMin] - round($halo_y * $dbu) + 1}] \
                   [expr {[$box xMax] + round($halo_x * $dbu) - 1}] [expr {[$box yMax] + round($halo_y * $dbu) - 1}]
        set inside 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            if {[overlaps [$inst getBBox] $keep]} { incr inside }
        }
        check [expr {$inside == 0}] "no cell within the halo of [$macro getName] ($inside found)"
    }
} elseif {$derivative} {
    set pairs {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "blw_pair"} { lappend pairs $inst }
    }
    set pairs [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pairs]
    check [expr {[llength $pairs] == 4}] "four partitions ([llength $pairs] found)"

    # Columns and rows by the partitions' origins
    set column_origins [lsort -integer -unique [lmap inst $pairs { [$inst getBBox] xMin }]]
    set row_origins    [lsort -integer -unique [lmap inst $pairs { [$inst getBBox] yMin }]]
    set places [lsort -unique [lmap inst $pairs {
        list [lsearch $column_origins [[$inst getBBox] xMin]] [lsearch $row_origins [[$inst getBBox] yMin]]
    }]]
    check [expr {[llength $column_origins] == 2 && [llength $row_origins] == 2 && [llength $places] == 4}] \
        [format "two columns of two, origins at x = %s um and y = %s um" \
             [join [lmap x $column_origins { format %.2f [um $x] }] " and "] \
             [join [lmap y $row_origins { format %.2f [um $y] }] " and "]]
    foreach inst $pairs {
        set name   [$inst getName]
        set box    [$inst getBBox]
        set column [lsearch $column_origins [$box xMin]]
        set row    [lsearch $row_origins [$box yMin]]
        set orient [expr {$row == 1 ? "MX" : "R0"}]
        check [expr {[$inst getOrient] eq $orient && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
            "$name fixed in $orient in the [expr {$row == 1 ? "north" : "south"}] row ([$inst getOrient])"
        check [expr {[dict exists $pair_places $name] && [dict get $pair_places $name] eq [list $column $row]}] \
            "$name in column $column and row $row, its place in the settings"
        check [expr {[$box xMin] % round(0.48 * $dbu) == 0}] \
            [format "%s at x = %.2f um, on the 0.48 um site grid" $name [um [$box xMin]]]
    }

    # The rows' facing edges bound the spine and its channels.
    set south_top    [$die yMin]
    set north_bottom [$die yMax]
    set west_column  [$die xMin]
    foreach inst $pairs {
        set box [$inst getBBox]
        if {[$box yMin] == [lindex $row_origins 0]} { set south_top [expr {max($south_top, [$box yMax])}] }
        if {[$box yMin] == [lindex $row_origins end]} { set north_bottom [expr {min($north_bottom, [$box yMin])}] }
        if {[$box xMin] == [lindex $column_origins 0]} { set west_column [expr {max($west_column, [$box xMax])}] }
    }
    set gap [um [expr {[lindex $column_origins end] - $west_column}]]
    set gap_on_grid [expr {ceil($planned_gap / 0.48) * 0.48}]
    check [expr {abs($gap - $gap_on_grid) < 0.005 && $gap <= 30.0}] \
        [format "columns %.2f um apart, the planned %.0f um on the site grid (%.2f), limit 30" \
             $gap $planned_gap $gap_on_grid]

    # The port-register regions stand across the spine at both ends.
    set spine {}
    foreach region [$block getRegions] {
        if {[$region getName] ni {west_ports east_ports}} continue
        foreach box [$region getBoundaries] { lappend spine [list [$box yMin] [$box yMax]] }
    }
    set spine [lsort -unique $spine]
    check [expr {[llength $spine] == 1}] \
        "one spine height in the port-register regions at both ends ([llength $spine] found)"
    if {[llength $spine] == 1} {
        lassign [lindex $spine 0] spine_low spine_high
        foreach side {south north} channel [list [um [expr {$spine_low - $south_top}]] \
                                                 [um [expr {$north_bottom - $spine_high}]]] {
            check [expr {abs($channel - $planned_channel) < 0.005 && $channel <= 30.0}] \
                [format "%s channel %.2f um between its row and the spine, the planned %.0f, limit 30" \
                     $side $channel $planned_channel]
        }
    } else {
        check 0 "channels between the rows and the spine, with no spine found"
    }

    # The top's cells stay in the spine and its channels.
    set outside  0
    set unplaced 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {![$inst isPlaced]} {
            incr unplaced
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] < $south_top || [$box yMax] > $north_bottom} { incr outside }
    }
    check [expr {$outside == 0 && $unplaced == 0}] \
        [format "every top cell placed between the rows, %.2f to %.2f um (%d outside, %d unplaced)" \
             [um $south_top] [um $north_bottom] $outside $unplaced]
} else {
    set pairs {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "blw_pair"} { lappend pairs $inst }
    }
    set pairs [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pairs]
    check [expr {[llength $pairs] == 4}] "four partitions ([llength $pairs] found)"
    set names [lmap inst $pairs { $inst getName }]
    check [expr {$names eq {u_pair_a u_pair_b u_pair_c u_pair_d}}] "partitions west to east: $names"
    set row_y [lsort -unique [lmap inst $pairs { [$inst getBBox] yMin }]]
    check [expr {[llength $row_y] == 1 && [lindex $row_y 0] - [$core yMin] <= 40 * $dbu}] \
        "partitions in one row along the south edge"
    set widest 0
    foreach west [lrange $pairs 0 end-1] east [lrange $pairs 1 end] {
        set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        set widest [expr {max($widest, $gap)}]
    }
    check [expr {$widest <= 30.0}] [format "channels between partitions at most %.1f um, limit 30" $widest]
    foreach inst $pairs {
        check [expr {[$inst getOrient] eq "R0" && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
            "[$inst getName] fixed in R0 ([$inst getOrient])"
        set origin [[$inst getBBox] xMin]
        check [expr {$origin % round(0.48 * $dbu) == 0}] \
            [format "%s at x = %.2f um, on the 0.48 um site grid" [$inst getName] [um $origin]]
    }
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# The edge of each signal pin, and its layer.
proc pin_edge {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box yMax] >= [$die yMax]} { return top }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    return inside
}
proc planned_edge {name} {
    if {$::level eq "pair"} { return top }
    if {[regexp {^(rx_|tx_)} $name]} { return left }
    if {[regexp {^(out_|dec_)} $name]} { return right }
    if {$::derivative} { return left }
    return top
}
set misplaced {}
set too_high  {}
set edges     [dict create left 0 right 0 top 0 bottom 0 inside 0]
set off_span  {}
set off_layer {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    dict incr edges [pin_edge $bterm]
    if {[pin_edge $bterm] ne [planned_edge $name]} {
        lappend misplaced "$name on [pin_edge $bterm]"
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [level_of $top_signal]} {
                lappend too_high $name
            }
            if {!$derivative} continue
            if {[[$box getTechLayer] getName] ni $pin_layers} {
                lappend off_layer "$name on [[$box getTechLayer] getName]"
            }
            if {[$box yMin] < $south_top || [$box yMax] > $north_bottom} {
                lappend off_span [format "%s at y = %.2f um" $name [um [$box yMin]]]
            }
        }
    }
}
if {$derivative} {
    check [expr {![llength $misplaced]}] \
        "signal pins on their planned edges, [dict get $edges left] west and [dict get $edges right] east [lrange $misplaced 0 4]"
    check [expr {[dict get $edges top] + [dict get $edges bottom] == 0}] \
        "no signal pin on the north or south edge ([dict get $edges top] north, [dict get $edges bottom] south)"
    check [expr {![llength $off_span]}] \
        [format "signal pins within the spine and its channels, %.2f to %.2f um %s" \
             [um $south_top] [um $north_bottom] [lrange $off_span 0 4]]
    check [expr {![llength $off_layer]}] "signal pins on [join $pin_layers " or "] [lrange $off_layer 0 4]"
} else {
    check [expr {![llength $misplaced]}] "signal pins on their planned edges [lrange $misplaced 0 4]"
}
check [expr {![llength $too_high]}] "signal pins at or below $top_signal [lrange $too_high 0 4]"

# --------------------------------------------------------------------------
# Layers
# --------------------------------------------------------------------------
lassign [split $signal_layers -] low high
check [expr {[level_of $high] <= [level_of $top_signal]}] "signal layers $signal_layers end at or below $top_signal"
foreach layer $grid_layers {
    check [expr {$layer in $supply_set}] "grid layer $layer is one of $supply_set"
}
set grid_used {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
            lappend grid_used [[$box getTechLayer] getName]
        }
    }
}
set grid_used [lsort -unique $grid_used]
set stray {}
foreach layer $grid_used {
    if {$layer ni $supply_set} { lappend stray $layer }
}
check [expr {[llength $grid_used] && ![llength $stray]}] "grid metal on $grid_used, within $supply_set"

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
# Each chain is traced from its scan_in port through SCD and Q to its
# scan_out port. It holds flops of its planned clock only, and every scan
# flop is on one chain.
check [expr {$scan_chain_clocks eq $chain_clocks ||
             [lmap c $scan_chain_clocks { lindex $c 0 }] eq $chain_clocks}] \
    "chain clocks in the settings: $scan_chain_clocks"

# Where repair has buffered a chain net, the trace goes through the
# buffers and inverter pairs.
proc next_on_chain {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [next_on_chain [$output getNet]]
                    if {$found ne ""} { return $found }
                }
            }
        }
    }
    return ""
}

set clocked [dict create]
foreach clock [lsort -unique $chain_clocks] {
    foreach found [get_clocks $clock*] {
        foreach cell [all_registers -clock [get_name $found] -edge_triggered] {
            dict set clocked $clock [$block findInst [get_full_name $cell]] 1
        }
    }
}

set chained [dict create]
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    set port  [expr {$index + $scan_first_chain}]
    set clock [lindex $chain_clocks $index]
    set net   [[$block findBTerm "scan_in\[$port\]"] getNet]
    set count 0
    set wrong 0
    set tail  {}
    set end   {}
    while {$net ne "NULL" && $count <= 100000} {
        lassign [next_on_chain $net] kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        if {$kind ne "flop"} break
        dict set chained $item 1
        incr count
        if {![dict exists $clocked $clock $item]} { incr wrong }
        set tail $item
        set net  [[$item findITerm Q] getNet]
    }
    if {$end eq ""} {
        puts "      chain $port stops at net [$net getName]"
    }
    check [expr {$end eq "scan_out\[$port\]" && $count > 0}] \
        "chain $port runs from scan_in to scan_out through $count flops"
    check [expr {$wrong == 0}] "chain $port holds $clock flops only ($wrong others)"
    if {$tail ne "" && $sync_first_pattern ne ""} {
        check [expr {![string match $sync_first_pattern [$tail getName]]}] \
            "chain $port does not end on a synchronizer's first stage"
    }
}
set loose 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && ![dict exists $chained $inst]} {
        incr loose
    }
}
check [expr {$loose == 0}] "every scan flop on a chain ($loose off)"

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: clean"
