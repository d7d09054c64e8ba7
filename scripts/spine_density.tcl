# ==========================================================================
# spine_density.tcl : placed cell area of a top by region of its spine
# ==========================================================================
# Reads a placed or routed top (FLOW_IN) and sums the area of its standard
# cells, fill and taps left out, by region:
#   row : the west and east ends (out to the floorplan's port regions) and
#         the span of each partition with half of each channel beside it;
#   2x2 : the west and east ends and the half of each column's spine that
#         holds one pair's local logic.
# A region's density is its cell area over its area from the lowest to
# the highest row that the top may place in. The row report also sums the
# local logic of each pair by module (its gate, enable and reset
# registers, register bank, clock gate and taps), which sizes the
# derivative's spine. Writes CHECK_OUT/spine_density.txt.

read_db $::env(FLOW_IN)
source flow/top/settings.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]

# Rows where the top may place: between the partitions' facing edges.
set pairs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend pairs $inst }
}
if {[llength $pairs] != 4} { error "spine density: [llength $pairs] partitions, not 4" }
set low 0.0
set high $die_y
foreach pair $pairs {
    set box [$pair getBBox]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top    [expr {[$box yMax] / double($dbu)}]
    if {$top < $die_y / 2.0 || $arrangement eq "row"} {
        set low [expr {max($low, $top)}]
    } else {
        set high [expr {min($high, $bottom)}]
    }
}

# Regions as {name x_low x_high y_low y_high}: the ends reach from the die's
# edges over the port regions of the floorplan.
proc fence_x {name} {
    set region [$::block findRegion $name]
    if {$region eq "NULL"} { error "spine density: no region $name" }
    set box [lindex [$region getBoundaries] 0]
    list [expr {[$box xMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}]
}
set west_end [lindex [fence_x west_ports] 1]
set east_end [lindex [fence_x east_ports] 0]
set regions {}
lappend regions [list west 0.0 $west_end $low $high]
lappend regions [list east $east_end $die_x $low $high]
foreach pair [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $pairs] {
    set box [$pair getBBox]
    set x_low  [expr {max($west_end, [$box xMin] / double($dbu) - $pair_channel / 2.0)}]
    set x_high [expr {min($east_end, [$box xMax] / double($dbu) + $pair_channel / 2.0)}]
    if {$arrangement eq "row"} {
        lappend regions [list [$pair getName] $x_low $x_high $low $high]
    } else {
        set middle [expr {($low + $high) / 2.0}]
        if {[[$pair getBBox] yMin] / double($dbu) > $middle} {
            lappend regions [list [$pair getName] $x_low $x_high $middle $high]
        } else {
            lappend regions [list [$pair getName] $x_low $x_high $low $middle]
        }
    }
}

proc region_of {x y} {
    foreach region $::regions {
        lassign $region name x_low x_high y_low y_high
        if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} { return $name }
    }
    return other
}

# Local logic of each pair, by instance name
proc local_pair {name} {
    foreach {pattern letter} {
        {u_reg_bank_([a-d])[._]} 1 {u_pair_gate_([a-d])[._]} 1 {u_clock_gate_([a-d])[._]} 1
        {u_pair_reset\.u_pair_reset_mux_([a-d])[._]} 1 {clock_tap_u_pair_([a-d])} 1
        {clock_branch_u_pair_([a-d])} 1 {clock_delay_u_pair_([a-d])} 1
    } {
        if {[regexp "^$pattern" [string map {\\ {}} $name] -> pair]} { return $pair }
    }
    foreach {pattern bit} {a 0 b 1 c 2 d 3} {
        if {[string match "u_pair_reset.pair_running\\\[$bit\\\]*" [string map {\\ {}} $name]]} {
            return $pattern
        }
    }
    return ""
}

set area   [dict create]
set local  [dict create a 0.0 b 0.0 c 0.0 d 0.0]
set total  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]
        || [string match sg13g2_decap* [$master getName]]} continue
    set cell [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    lassign [$inst getLocation] x y
    set region [region_of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {![dict exists $area $region]} { dict set area $region 0.0 }
    dict set area $region [expr {[dict get $area $region] + $cell}]
    set total [expr {$total + $cell}]
    set pair [local_pair [$inst getName]]
    if {$pair ne ""} { dict set local $pair [expr {[dict get $local $pair] + $cell}] }
}

set out [open $::env(CHECK_OUT)/spine_density.txt w]
puts $out [format "spine density of %s (%s), die %.2f x %.2f um, top rows %.2f to %.2f um" \
               $::env(FLOW_IN) $arrangement $die_x $die_y $low $high]
puts $out [format "%-10s %10s %10s %10s %8s" region x_low x_high area_um2 density]
set busiest 0.0
foreach region $regions {
    lassign $region name x_low x_high y_low y_high
    set cells [expr {[dict exists $area $name] ? [dict get $area $name] : 0.0}]
    set density [expr {$cells / (($x_high - $x_low) * ($y_high - $y_low))}]
    set busiest [expr {max($busiest, $density)}]
    puts $out [format "%-10s %10.2f %10.2f %10.1f %7.1f%%" $name $x_low $x_high $cells [expr {100 * $density}]]
}
if {[dict exists $area other]} {
    puts $out [format "%-10s %10s %10s %10.1f" other - - [dict get $area other]]
}
puts $out [format "total cell area %.1f um2, busiest region %.1f%%" $total [expr {100 * $busiest}]]
dict for {pair cells} $local {
    puts $out [format "local logic of pair %s: %.1f um2" $pair $cells]
}
close $out
puts "spine density: written to $::env(CHECK_OUT)/spine_density.txt"
