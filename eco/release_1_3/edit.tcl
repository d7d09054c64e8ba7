# ==========================================================================
# edit.tcl : spare gates of a ref_clk island on the clock-loss flag
# ==========================================================================

set checkpoint $::env(FLOW_IN)
set ::clock_tree_built 1
source flow/setup.tcl
source flow/spare_island.tcl
source eco/settings.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(FLOW_OUT)

proc fail {text} {
    puts "eco: FAIL $text"
    exit 1
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc um {value} { format %.1f $value }

# Layers of a net's wiring, the cut layers of its vias included
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set layers [dict create]
    set shapes [odb::new_dbWireShapeItr]
    set shape  [odb::new_dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
            foreach box [$via getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    odb::delete_dbWireShapeItr $shapes
    odb::delete_dbShape $shape
    return [dict keys $layers]
}
proc outside {layers} {
    lmap layer $layers { if {$layer in $::eco_layers} continue; set layer }
}
proc wire_length {net} {
    set wire [$net getWire]
    expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($::dbu)}
}

# --------------------------------------------------------------------------
# Flag register
# --------------------------------------------------------------------------
set flags {}
foreach inst [$block getInsts] {
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[[$output getNet] getName] eq $eco_register && [string match "$eco_register*" [$inst getName]]} {
        lappend flags $inst
    }
}
if {[llength $flags] != 1} { fail "[llength $flags] registers named $eco_register, one expected" }
set flag     [lindex $flags 0]
set flag_d   [$flag findITerm D]
set data_net [$flag_d getNet]
set flag_at  [centre $flag]
puts "eco: flag register [$flag getName] ([[$flag getMaster] getName]) at [um [lindex $flag_at 0]] [um [lindex $flag_at 1]], D on [$data_net getName]"

# --------------------------------------------------------------------------
# Nearest ref_clk island
# --------------------------------------------------------------------------
set kinds  [lmap {kind master count pins} $island_cells { set kind }]
set island_members [dict create]
foreach inst [$block getInsts] {
    if {[regexp "^spare_(${eco_island_prefix}\[0-9\]*)_([join $kinds |])(\[0-9\]+)\$" [$inst getName] -> island kind]} {
        dict lappend island_members $island [list $kind $inst]
    }
}
if {![dict size $island_members]} { fail "no spare island named $eco_island_prefix*" }
set island  ""
set nearest 1e12
dict for {name members} $island_members {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        lassign [centre [lindex $member 1]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set at [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    set far [distance $at $flag_at]
    puts "eco: island $name at [um [lindex $at 0]] [um [lindex $at 1]], [um $far] um from the flag"
    if {$far < $nearest} {
        set nearest   $far
        set island    $name
        set island_at $at
    }
}
if {$nearest > $eco_reach} { fail "the nearest island, $island, is [um $nearest] um from the flag, over $eco_reach" }
puts "eco: island $island chosen, [um $nearest] um from the flag"

# --------------------------------------------------------------------------
# Point of scan_mode
# --------------------------------------------------------------------------
# The port's net and the nets of its buffer tree, each with its polarity.
# The nearest one whose wiring lies within the ECO's layers is taken, since
# its route is laid again whole.
set mode_nets {}
set queue     [list [list [[$block findBTerm $eco_mode_port] getNet] 0]]
set seen      [dict create]
while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set near  1e12
    set loads 0
    foreach iterm [$net getITerms] {
        set far [distance [centre [$iterm getInst]] $island_at]
        if {$far < $near} { set near $far }
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
            foreach onward [$inst getITerms] {
                if {[$onward isOutputSignal] && [$onward getNet] ne "NULL"} {
                    lappend queue [list [$onward getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
                }
            }
        }
    }
    lappend mode_nets [list $net $inverted $loads $near [lsort [wire_layers $net]]]
}

set report [open $out/layers.rpt w]
puts $report "Nets of the $eco_mode_port tree, nearest pin to island $island, and layers of their released wiring"
puts $report ""
puts $report [format "%-16s %-9s %5s %9s %9s  %s" net polarity loads "length" "pin um" layers]
set mode_net ""
foreach entry [lsort -real -index 3 $mode_nets] {
    lassign $entry net inverted loads near layers
    puts $report [format "%-16s %-9s %5d %9.1f %9.1f  %s" [$net getName] [expr {$inverted ? "inverted" : "true"}] \
                      $loads [wire_length $net] $near [join $layers " "]]
    if {$mode_net eq "" && ![llength [outside $layers]]} {
        set mode_net      $net
        set mode_inverted $inverted
        set mode_near     $near
    }
}
if {$mode_net eq ""} { fail "no net of the $eco_mode_port tree lies within [join $eco_layers {, }]" }
puts "eco: $eco_mode_port taken from [$mode_net getName] ([expr {$mode_inverted ? "inverted" : "true"}]), [um $mode_near] um from the island"

# --------------------------------------------------------------------------
# Gate
# --------------------------------------------------------------------------
# D and not scan_mode: an inverter on D and a nor2 with scan_mode, or, where
# only the inverted scan_mode lies within the layers, a nand2 of D and it
# followed by an inverter.
if {$mode_inverted} {
    set first_kind  nand2
    set second_kind inv
} else {
    set first_kind  inv
    set second_kind nor2
}
set held [dict create]
foreach member [dict get $island_members $island] {
    dict lappend held [lindex $member 0] [lindex $member 1]
}
proc tie_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    lsort -unique $nets
}
proc pick {kind} {
    set candidates [expr {[dict exists $::held $kind] ? [dict get $::held $kind] : {}}]
    if {[llength $candidates] < 2} { fail "island $::island holds [llength $candidates] $kind, two are needed" }
    set ranked {}
    foreach inst $candidates {
        lappend ranked [list $inst [llength [tie_nets $inst]] [distance [centre $inst] $::flag_at]]
    }
    lindex [lsort -integer -index 1 [lsort -real -index 2 $ranked]] 0 0
}
set first  [pick $first_kind]
set second [pick $second_kind]
set used   [list $first $second]

# --------------------------------------------------------------------------
# Nets whose pins change
# --------------------------------------------------------------------------
set changed [list [list $data_net "D of the flag"] [list $mode_net $eco_mode_port]]
foreach inst $used {
    foreach net [tie_nets $inst] {
        lappend changed [list $net "tie of [$inst getName]"]
    }
}
puts $report ""
puts $report "Released wiring of every net whose pins change"
puts $report ""
puts $report [format "%-22s %-26s %5s %9s  %s" net role pins length layers]
set beyond {}
foreach entry $changed {
    lassign $entry net role
    set layers [lsort [wire_layers $net]]
    puts $report [format "%-22s %-26s %5d %9.1f  %s" [$net getName] $role [llength [$net getITerms]] \
                      [wire_length $net] [join $layers " "]]
    if {[llength [outside $layers]]} { lappend beyond "[$net getName] ([join [outside $layers] { }])" }
}
close $report
if {[llength $beyond]} { fail "released wiring outside the ECO's layers: [join $beyond {, }]" }

# --------------------------------------------------------------------------
# Connections
# --------------------------------------------------------------------------
# The used spares and their ties leave dont_touch for the edit, and the
# spares take it again after.
foreach entry $changed {
    [lindex $entry 0] setDoNotTouch 0
}
foreach inst $used {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm disconnect }
    }
}
lassign $eco_nets gate_name d_name
set gate_net [odb::dbNet_create $block $gate_name]
set d_net    [odb::dbNet_create $block $d_name]
$gate_net setSigType SIGNAL
$d_net    setSigType SIGNAL

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
    $iterm connect $net
}
if {$mode_inverted} {
    join_pin $first  A $data_net
    join_pin $first  B $mode_net
    join_pin $first  Y $gate_net
    join_pin $second A $gate_net
    join_pin $second Y $d_net
} else {
    join_pin $first  A $data_net
    join_pin $first  Y $gate_net
    join_pin $second A $gate_net
    join_pin $second B $mode_net
    join_pin $second Y $d_net
}
$flag_d disconnect
$flag_d connect $d_net
foreach inst $used {
    $inst setDoNotTouch 1
}

# Every net whose pins changed is routed again whole
set record [open $out/changed_nets.txt w]
foreach net [concat [lmap entry $changed { lindex $entry 0 }] [list $gate_net $d_net]] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $record [$net getName]
}
close $record

set record [open $out/used_spares.txt w]
foreach inst $used kind [list $first_kind $second_kind] {
    puts $record [format "%-24s %-6s %-16s %s" [$inst getName] $kind [[$inst getMaster] getName] $island]
    puts "eco: used [$inst getName] ($kind) of island $island"
}
close $record
puts "eco: [llength $changed] released nets and 2 new nets to route, within [join $eco_layers { }]"

write_db  $out/edit.odb
write_def $out/edit.def
