# ==========================================================================
# pin_order.tcl : signal pins at release 1.1's places
# ==========================================================================

# Each signal pin goes to its edge and place of release 1.1, which the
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
    puts [format "pin order: %d signal pins at release 1.1's places, west and east moved %.2f um" $placed $shift]
}
