# ==========================================================================
# pin_order.tcl : signal pins at their released places
# ==========================================================================

# Each signal pin goes to its edge and place of its pin order file, which the
# outline change would otherwise reorder. Along the north edge a pin keeps
# its x; along the west and east edges its y moves with the die's north
# edge, since those pins face the spine. Pin shapes keep the size that
# place_pins gave their layer.
proc follow_pin_order {file} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set die_top [expr {[$die yMax] / double($dbu)}]
    set die_right [expr {[$die xMax] / double($dbu)}]

    set sizes [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set sizes [[$box getTechLayer] getName] \
                    [list [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
            }
        }
    }

    set rows {}
    set old_top 0.0
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string match #* $line] || [string match edge,* $line]} continue
        lassign [split $line ,] edge order name direction layer x y
        if {$direction eq "inout"} continue
        if {![dict exists $sizes $layer]} { error "pin order: no pin on $layer to size $name" }
        lappend rows [list $edge $name $layer $x $y]
        if {$edge eq "north"} {
            set old_top [expr {max($old_top, $y + [lindex [dict get $sizes $layer] 1] / 2.0)}]
        }
    }
    close $handle
    if {![llength $rows] || $old_top == 0.0} { error "pin order: no signal pins in $file" }
    set shift [expr {$die_top - $old_top}]

    set placed 0
    foreach row $rows {
        lassign $row edge name layer x y
        if {[$block findBTerm $name] eq "NULL"} { error "pin order: $name of $file is no port" }
        lassign [dict get $sizes $layer] width height
        switch $edge {
            north { set y [expr {$die_top - $height / 2.0}] }
            west  { set x [expr {$width / 2.0}];              set y [expr {$y + $shift}] }
            east  { set x [expr {$die_right - $width / 2.0}]; set y [expr {$y + $shift}] }
            default { error "pin order: $name on the $edge edge" }
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        incr placed
    }
    puts [format "pin order: %d signal pins at their released places, west and east moved %.2f um" $placed $shift]
}

# The derivative's pins go down a west or east edge in a given order, from
# north to south, pitch_tracks tracks apart on the layers in turn, with
# the middle pin on the track nearest y_middle. Every pin must lie within
# y_low and y_high. Pins are as deep as place_pins makes them (0.72 um)
# and as wide as their layer's minimum width.
proc place_pins_down_edge {edge names middle y_middle y_low y_high layers pitch_tracks} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
    set track 0.42
    set depth 0.72
    set pitch [expr {$pitch_tracks * $track}]
    set at [lsearch -exact $names $middle]
    if {$at < 0} { error "pin order: middle pin $middle is not on the $edge edge" }
    set y_first [expr {round($y_middle / $track) * $track + $at * $pitch}]
    set y_last  [expr {$y_first - ([llength $names] - 1) * $pitch}]
    if {$y_first > $y_high || $y_last < $y_low} {
        error [format "pin order: the %s edge's pins reach %.2f to %.2f um, outside %.2f to %.2f um" \
                   $edge $y_last $y_first $y_low $y_high]
    }
    set x [expr {$edge eq "west" ? $depth / 2.0 : $die_right - $depth / 2.0}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
        place_pin -pin_name $name -layer $layer -location [list $x [expr {$y_first - $index * $pitch}]] \
            -pin_size [list $depth $width]
        incr index
    }
    puts [format "pin order: %d pins down the %s edge from %.2f to %.2f um, %s at %.2f um" \
              [llength $names] $edge $y_first $y_last $middle [expr {$y_first - $at * $pitch}]]
}
