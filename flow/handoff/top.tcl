# ==========================================================================
# top.tcl : abstract and pin order of a routed level
# ==========================================================================

set out $::env(HANDOFF_OUT)

read_db $::env(FLOW_IN)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------
set level [$block getName]
write_abstract_lef -bloat_occupied_layers $out/$level.lef

# --------------------------------------------------------------------------
# Pin order
# --------------------------------------------------------------------------
# A signal pin is given to the die edge that its shape lies nearest. A
# supply is listed where a strap of its top layer reaches an edge, since
# its lower shapes at the edge are rail ends. West
# and east are listed from south to north, north and south from west to
# east.
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set west  [$die xMin]
set east  [$die xMax]
set south [$die yMin]
set north [$die yMax]

set rows {}
foreach bterm [$block getBTerms] {
    set name      [$bterm getName]
    set supply    [expr {[$bterm getSigType] in {POWER GROUND}}]
    set direction [string tolower [$bterm getIoType]]
    set top_level 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {!$supply} {
                set gaps [list west [expr {$x - $west}] east [expr {$east - $x}] \
                               south [expr {$y - $south}] north [expr {$north - $y}]]
                set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
                set along [expr {$edge in {west east} ? $y : $x}]
                lappend rows [list $edge $along $name $direction $layer $x $y]
                continue
            }
            if {[[$box getTechLayer] getRoutingLevel] < $top_level} continue
            if {[$box xMin] == $west}  { lappend rows [list west  $y $name $direction $layer $west $y] }
            if {[$box xMax] == $east}  { lappend rows [list east  $y $name $direction $layer $east $y] }
            if {[$box yMin] == $south} { lappend rows [list south $x $name $direction $layer $x $south] }
            if {[$box yMax] == $north} { lappend rows [list north $x $name $direction $layer $x $north] }
        }
    }
}
if {[llength [lsearch -all -exact -index 3 $rows input]] == 0} {
    error "pin order: $level has no input pin"
}

set file [open $out/${level}_pins.csv w]
puts $file "edge,order,pin,direction,layer,x_um,y_um"
set count 0
foreach edge {west north east south} {
    set order 0
    set listed {}
    foreach row [lsort -integer -index 1 [lsort -index 4 [lsort -index 2 \
                     [lsearch -all -inline -index 0 $rows $edge]]]] {
        lassign $row edge along name direction layer x y
        if {[dict exists $listed $name,$layer,$along]} continue
        dict set listed $name,$layer,$along 1
        incr order
        puts $file [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge $order $name $direction $layer \
                        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    incr count $order
}
close $file
puts "pin order: $count pins and strap ends in ${level}_pins.csv"
