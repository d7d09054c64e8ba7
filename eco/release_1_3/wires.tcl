# ==========================================================================
# wires.tcl : routed wiring of a net written out and laid again
# ==========================================================================

# One line a step of the net's wire, as the database decodes it: a path on
# a layer, a point, a point with its extension, a via, a rectangle, or the
# pin that the path meets. Paths that start from a junction of an earlier
# path are not taken, since the router lays none.
proc wire_dump {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set steps   {}
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set step [$decoder next]
        if {$step == $::odb::dbWireDecoder_END_DECODE} break
        switch -- $step \
            $::odb::dbWireDecoder_PATH {
                if {[$decoder getRule] ne "NULL"} { error "[$net getName]: a path with a non-default rule" }
                lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            } \
            $::odb::dbWireDecoder_POINT     { lappend steps [list point {*}[$decoder getPoint]] } \
            $::odb::dbWireDecoder_POINT_EXT { lappend steps [list point {*}[$decoder getPoint_ext]] } \
            $::odb::dbWireDecoder_TECH_VIA  { lappend steps [list via [[$decoder getTechVia] getName]] } \
            $::odb::dbWireDecoder_RECT      { lappend steps [list rect {*}[$decoder getRect]] } \
            $::odb::dbWireDecoder_ITERM     {
                set iterm [$decoder getITerm]
                lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            } \
            $::odb::dbWireDecoder_BTERM     { lappend steps [list bterm [[$decoder getBTerm] getName]] } \
            default { error "[$net getName]: wire step $step is not taken" }
    }
    odb::delete_dbWireDecoder $decoder
    return $steps
}

proc wire_replay {net steps} {
    set block [$net getBlock]
    set tech  [[$block getDataBase] getTech]
    set wire  [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach step $steps {
        set values [lrange $step 1 end]
        switch -- [lindex $step 0] {
            path  { $encoder newPath [$tech findLayer [lindex $values 0]] [lindex $values 1] }
            point { $encoder addPoint {*}$values }
            via   { $encoder addTechVia [$tech findVia [lindex $values 0]] }
            rect  { $encoder addRect {*}$values }
            iterm { $encoder addITerm [[$block findInst [lindex $values 0]] findITerm [lindex $values 1]] }
            bterm { $encoder addBTerm [$block findBTerm [lindex $values 0]] }
        }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
}
