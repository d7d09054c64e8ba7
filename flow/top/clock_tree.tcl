# ==========================================================================
# clock_tree.tcl : top clock trunk, taps and register branches
# ==========================================================================

# Sourced by cts.tcl under the shift constraints, after the gates are placed.

# --------------------------------------------------------------------------
# Roots, gates and partitions
# --------------------------------------------------------------------------
proc driver_of {pin} {
    get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"
}

proc cell_name {pin} {
    get_full_name [get_cells -of_objects $pin]
}

proc inst_of {pin} {
    $::block findInst [cell_name $pin]
}

proc um {value} {
    expr {$value / double($::dbu)}
}

set dsp_mux   [cell_name [get_pins -of_objects [get_nets -of_objects [get_ports dsp_clk]] -filter "direction == input"]]
set root_net  [get_nets -of_objects [get_pins $dsp_mux/X]]
set scan_root [get_nets -of_objects [get_pins [get_full_name $scan_clk_buffer]/X]]
set other_muxes {}
foreach pin [get_pins -of_objects $scan_root -filter "direction == input"] {
    if {[cell_name $pin] ne $dsp_mux} { lappend other_muxes [cell_name $pin] }
}

set pairs [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
set gate_of [dict create]
foreach pair $pairs {
    dict set gate_of $pair [cell_name [driver_of [get_pins $pair/pclk]]]
}
set gate_y [lindex [[$block findInst [dict get $gate_of [lindex $pairs 0]]] getLocation] 1]
puts "clock tree: root $dsp_mux, gates [dict values $gate_of], other roots $other_muxes"

# --------------------------------------------------------------------------
# Register regions
# --------------------------------------------------------------------------
# Every load of the root net but the gates is a register: the port
# registers at the west and east ends, the rest on the spine by the
# nearest gate.
set die      [$block getDieArea]
set west_end [expr {[$die xMin] + round($end_region_width * $dbu)}]
set east_end [expr {[$die xMax] - round($end_region_width * $dbu)}]
set gate_pins [lmap pair $pairs { get_full_name [get_pins [dict get $gate_of $pair]/CLK] }]

set sinks [dict create]
foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
    if {[get_full_name $pin] in $gate_pins} continue
    set x [lindex [[inst_of $pin] getLocation] 0]
    if {$x < $west_end} {
        set region west
    } elseif {$x > $east_end} {
        set region east
    } else {
        set region ""
        set best 0
        foreach pair $pairs {
            lassign [[$block findInst [dict get $gate_of $pair]] getLocation] gate_x gate_y
            if {$arrangement eq "row"} {
                set distance [expr {abs($x - $gate_x)}]
            } else {
                set distance [expr {hypot($x - $gate_x, [lindex [[inst_of $pin] getLocation] 1] - $gate_y)}]
            }
            if {$region eq "" || $distance < $best} {
                set region $pair
                set best $distance
            }
        }
    }
    dict lappend sinks $region $pin
}
foreach region [dict keys $sinks] {
    puts "clock tree: [llength [dict get $sinks $region]] registers in region $region"
}

# --------------------------------------------------------------------------
# Branch roots
# --------------------------------------------------------------------------
# Each region gets one buffer at the middle of its registers, whose net
# the tree builder fills in below.
proc centre {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [[inst_of $pin] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [um [expr {$sum_x / [llength $pins]}]] [um [expr {$sum_y / [llength $pins]}]]
}

set branch_root [dict create]
foreach region [dict keys $sinks] {
    set pins [dict get $sinks $region]
    dict set branch_root $region [get_full_name [insert_buffer -load_pins $pins -buffer_cell $branch_root_cell \
        -location [centre $pins] -buffer_name clock_branch_$region -net_name clock_branch_$region]]
}

# --------------------------------------------------------------------------
# Taps, arms and trunk
# --------------------------------------------------------------------------
# A tap just above each gate drives the gate and the branch of the spine
# over its partition. The arms join the taps in pairs at their middle, and
# the trunk runs from the root mux at the dsp_clk pin to the middle of the
# arms, so that every tap lies equally far from the root along the spine.
if {$arrangement eq "row"} {
    set trunk_y [um [expr {$gate_y + round($trunk_rows * 3.78 * $dbu)}]]
    set taps {}
    foreach pair $pairs {
        set gate [dict get $gate_of $pair]
        set loads [list $gate/CLK [dict get $branch_root $pair]/A]
        set x [um [lindex [[$block findInst $gate] getLocation] 0]]
        lappend taps [list $x [get_full_name [insert_buffer -load_pins [get_pins $loads] -buffer_cell $tap_cell \
            -location [list $x $trunk_y] -buffer_name clock_tap_$pair -net_name clock_tap_$pair]]]
    }

    proc join_taps {left right cell name {more {}}} {
        lassign $left  left_x  left_cell
        lassign $right right_x right_cell
        set x [expr {($left_x + $right_x) / 2.0}]
        list $x [get_full_name [insert_buffer -load_pins [get_pins [list $left_cell/A $right_cell/A {*}$more]] \
            -buffer_cell $cell -location [list $x $::trunk_y] -buffer_name $name -net_name $name]]
    }

    # The port registers' branches start at the arms, so that both taps of an
    # arm carry the same load.
    set port_loads [dict create west {} east {}]
    foreach region {west east} {
        if {[dict exists $branch_root $region]} {
            dict set port_loads $region [dict get $branch_root $region]/A
        }
    }
    set west_arm [join_taps [lindex $taps 0] [lindex $taps 1] $trunk_cell clock_arm_west [dict get $port_loads west]]
    set east_arm [join_taps [lindex $taps 2] [lindex $taps 3] $trunk_cell clock_arm_east [dict get $port_loads east]]
    set middle   [join_taps $west_arm $east_arm $trunk_cell clock_trunk_middle]

    # The root mux moves to the dsp_clk pin, and the trunk's first buffer
    # stands beside it.
    set pin_box [[lindex [[$block findBTerm dsp_clk] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set top_row_y [expr {[$die yMax] - round(2 * 3.78 * $dbu)}]
    [$block findInst $dsp_mux] setLocation $pin_x $top_row_y
    set trunk_root [get_full_name [insert_buffer -load_pins [get_pins [lindex $middle 1]/A] -buffer_cell $trunk_cell \
        -location [list [um $pin_x] [um $top_row_y]] -buffer_name clock_trunk_root -net_name clock_trunk_root]]

    set trunk_cells [list $trunk_root [lindex $middle 1] [lindex $west_arm 1] [lindex $east_arm 1] \
                         {*}[lmap tap $taps { lindex $tap 1 }]]
} else {
    # Two by two: the trunk runs along the spine's middle line from the
    # root mux at the dsp_clk pin on the west edge to the middle of the two
    # columns' taps, whose arms are equal. Each column's tap stands on the
    # middle line at its pclk pins, which the column's two partitions share,
    # and drives the two gates that face each other across the spine and
    # the two pairs' register branches. The port registers' branches start
    # at the middle, so that both arms carry the same load.
    set facing {}
    foreach pair $pairs {
        set box [[$block findInst $pair] getBBox]
        lappend facing [expr {[[$block findInst $pair] getOrient] eq "MX" ? [$box yMin] : [$box yMax]}]
    }
    set trunk_y [um [expr {([tcl::mathfunc::min {*}$facing] + [tcl::mathfunc::max {*}$facing]) / 2}]]
    set columns [dict create]
    foreach pair $pairs {
        set box [[[$block findInst $pair] findITerm pclk] getBBox]
        dict lappend columns [format %.2f [um [expr {([$box xMin] + [$box xMax]) / 2}]]] $pair
    }
    if {[dict size $columns] != 2} { error "clock tree: gates in [dict size $columns] columns, not 2" }
    set taps {}
    foreach x [lsort -real [dict keys $columns]] {
        set loads {}
        foreach pair [dict get $columns $x] {
            lappend loads [dict get $gate_of $pair]/CLK [dict get $branch_root $pair]/A
        }
        set name clock_tap_column[llength $taps]
        lappend taps [list $x [get_full_name [insert_buffer -load_pins [get_pins $loads] -buffer_cell $tap_cell \
            -location [list $x $trunk_y] -buffer_name $name -net_name $name]]]
    }

    proc join_taps {left right cell name {more {}}} {
        lassign $left  left_x  left_cell
        lassign $right right_x right_cell
        set x [expr {($left_x + $right_x) / 2.0}]
        list $x [get_full_name [insert_buffer -load_pins [get_pins [list $left_cell/A $right_cell/A {*}$more]] \
            -buffer_cell $cell -location [list $x $::trunk_y] -buffer_name $name -net_name $name]]
    }
    set port_loads {}
    foreach region {west east} {
        if {[dict exists $branch_root $region]} { lappend port_loads [dict get $branch_root $region]/A }
    }
    set middle [join_taps [lindex $taps 0] [lindex $taps 1] $trunk_cell clock_trunk_middle $port_loads]

    # The root mux moves beside the dsp_clk pin on the west edge, and the
    # trunk's first buffer stands next to it.
    set pin_box [[lindex [[$block findBTerm dsp_clk] getBPins] 0] getBBox]
    set pin_x [expr {[$pin_box xMax] + round(2.0 * $dbu)}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    [$block findInst $dsp_mux] setLocation $pin_x $pin_y
    set trunk_root [get_full_name [insert_buffer -load_pins [get_pins [lindex $middle 1]/A] -buffer_cell $trunk_cell \
        -location [list [um [expr {$pin_x + round(10.0 * $dbu)}]] [um $pin_y]] \
        -buffer_name clock_trunk_root -net_name clock_trunk_root]]

    set trunk_cells [list $trunk_root [lindex $middle 1] {*}[lmap tap $taps { lindex $tap 1 }]]
}
detailed_placement

# The trunk's long wires are held to the layers whose values the
# estimates of the next steps then use too.
set trunk_nets [lmap cell $trunk_cells { get_full_name [get_nets -of_objects [get_pins $cell/X]] }]
lappend trunk_nets [get_full_name $root_net]
set_net_routing -layers $trunk_layers [get_nets $trunk_nets]

# --------------------------------------------------------------------------
# Branch trees
# --------------------------------------------------------------------------
# The builder fills in each region's branch and the trees of cfg_clk and
# ref_clk below their muxes. The trunk, the taps and the gates' nets into
# the partitions stay as placed.
set tree_nets [lmap root [dict values $branch_root] { get_full_name [get_nets -of_objects [get_pins $root/X]] }]
set other_sinks [dict create]
foreach mux $other_muxes {
    set net [get_nets -of_objects [get_pins $mux/X]]
    lappend tree_nets [get_full_name $net]
    dict set other_sinks $mux [get_pins -of_objects $net -filter "direction == input"]
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size $cts_cluster_size \
    -distance_between_buffers $cts_buffer_distance -max_skew $branch_max_skew -no_gate_clones

# A compact region's tree has a single level, whose root then drives more
# than the fanout limit of 8. Its loads are split in groups of eight along
# the spine, each behind a buffer of its own.
set split_cells {}
foreach net $tree_nets {
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    if {[llength $loads] <= $cts_cluster_size} continue
    set placed [lsort -real -index 1 [lmap pin $loads { list $pin [lindex [centre [list $pin]] 0] }]]
    set groups [expr {int(ceil([llength $placed] / double($cts_cluster_size)))}]
    set size   [expr {int(ceil([llength $placed] / double($groups)))}]
    for {set index 0} {$index < [llength $placed]} {incr index $size} {
        set group [lmap entry [lrange $placed $index [expr {$index + $size - 1}]] { lindex $entry 0 }]
        lappend split_cells [get_full_name [insert_buffer -load_pins $group -buffer_cell $branch_root_cell \
            -location [centre $group] -buffer_name clock_split -net_name clock_split]]
    }
    puts "clock tree: [llength $loads] loads of $net split in $groups groups"
}
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Branch delays
# --------------------------------------------------------------------------
# The top's registers are centred on the middle of the partition's earliest
# and latest sink behind the mean pclk pin. The partition's own flow gives
# that middle at the slow corner. Each branch gets a chain of buffers at
# its root, ahead of its tree, never on the trunk.
set clock_file [open $::env(FLOW_BLOCK_CLOCK)]
if {[scan [gets $clock_file] "sinks %d earliest %f latest %f" block_sinks block_early block_late] != 3} {
    error "clock tree: $::env(FLOW_BLOCK_CLOCK) holds no clock figures"
}
close $clock_file

proc late_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 5 $pin }
    if {![regexp {\(scan_clk \^\) r [0-9.-]+:([0-9.-]+)} $text -> late]} {
        error "clock tree: no scan_clk arrival at [get_full_name $pin]"
    }
    return $late
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [late_arrival $pin]}] }
    expr {$sum / [llength $pins]}
}

set pclk_sum 0.0
foreach pair $pairs {
    set pclk_sum [expr {$pclk_sum + [late_arrival [get_pins $pair/pclk]]}]
}
set target [expr {$pclk_sum / [llength $pairs] + ($block_early + $block_late) / 2.0}]
puts [format "clock tree: pclk pins %.3f ns, partition sinks %.3f to %.3f ns behind them, target %.3f ns" \
          [expr {$pclk_sum / [llength $pairs]}] $block_early $block_late $target]

# Branches: each dsp_clk region from its root buffer, and cfg_clk and
# ref_clk from their mux, with the registers that each one clocks.
set branches [dict create]
dict for {region root} $branch_root {
    dict set branches $region [list $root [dict get $sinks $region]]
}
dict for {mux pins} $other_sinks {
    dict set branches $mux [list $mux $pins]
}

# Each round adds to every branch short of the target as many buffers as
# the delay of one buffer, measured in the rounds before, fits into. The
# nets between them would take over the trunk's upper layers, which short
# wires reach only through stacks of vias, so they are routed as any other.
set chain_head [dict create]
set count_of   [dict create]
set chain_cells {}
set unit 0.12
set added 0
set added_delay 0.0
for {set round 1} {$round <= 6} {incr round} {
    set short 0
    dict for {branch entry} $branches {
        lassign $entry root pins
        set need [expr {$target - [mean_arrival $pins]}]
        if {$need < $unit / 2} continue
        incr short
        set count [expr {max(1, int(floor($need / $unit)))}]
        for {set index 0} {$index < $count} {incr index} {
            if {[dict exists $chain_head $branch]} {
                set head [dict get $chain_head $branch]
                set cell [insert_buffer -load_pins [get_pins $head/A] -buffer_cell $branch_delay_cell \
                              -location [centre [get_pins $head/A]] -buffer_name clock_delay_$branch \
                              -net_name clock_delay_$branch]
            } elseif {$root eq $branch} {
                set cell [insert_buffer -net [get_nets -of_objects [get_pins $root/X]] \
                              -buffer_cell $branch_delay_cell -location [centre [get_pins $root/X]] \
                              -buffer_name clock_delay_$branch -net_name clock_delay_$branch]
            } else {
                set cell [insert_buffer -load_pins [get_pins $root/A] -buffer_cell $branch_delay_cell \
                              -location [centre [get_pins $root/A]] -buffer_name clock_delay_$branch \
                              -net_name clock_delay_$branch]
            }
            set_net_routing -reset [get_nets -of_objects [get_pins [get_full_name $cell]/X]]
            dict set chain_head $branch [get_full_name $cell]
            lappend chain_cells [get_full_name $cell]
        }
        dict set before $branch $need
        dict set count_of $branch $count
    }
    if {!$short} break
    estimate_parasitics -placement

    # The delay of one buffer from what the last round's buffers gave
    set gained 0.0
    set counted 0
    dict for {branch count} $count_of {
        lassign [dict get $branches $branch] root pins
        set gained  [expr {$gained + [dict get $before $branch] - ($target - [mean_arrival $pins])}]
        incr counted $count
    }
    if {$counted} { set unit [expr {$gained / $counted}] }
    set count_of [dict create]
    puts [format "clock tree: round %d, %d branches short, %.3f ns a buffer" $round $short $unit]
}
dict for {branch entry} $branches {
    lassign $entry root pins
    puts [format "clock tree: branch %-14s %4d registers, mean arrival %.3f ns, target %.3f ns" \
              $branch [llength $pins] [mean_arrival $pins] $target]
}
puts "clock tree: [llength $chain_cells] buffers in the branch delays"

detailed_placement

# The trunk, the taps and the branch delays are kept from later repair.
foreach cell $trunk_cells {
    set_dont_touch [get_cells $cell]
    set_dont_touch [get_nets -of_objects [get_pins $cell/X]]
}
foreach cell [concat $chain_cells $split_cells [dict values $branch_root]] {
    set_dont_touch [get_cells $cell]
}
