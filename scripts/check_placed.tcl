# ==========================================================================
# check_placed.tcl : constraints, macros and supplies of a placed level
# ==========================================================================

# Every object query of the constraints is counted, so that one that
# matches nothing fails the check instead of passing as a warning.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}

set checkpoint  $::env(FLOW_IN)
set signoff_sdc 1
source flow/setup.tcl

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
foreach query $unmatched {
    fail "constraint matches nothing: $query"
}

with_output_to_variable setup_text {
    check_setup -verbose -no_input_delay -no_output_delay -no_clock \
        -unconstrained_endpoints -loops -generated_clocks
}
foreach line [split $setup_text "\n"] {
    if {[string trim $line] ne ""} {
        fail "constraints: [string trim $line]"
    }
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] &&
            [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
            fail "macro $name has row [$row getName] under it"
            break
        }
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------
# Every supply pin of every instance is on a supply net, and the straps of
# each supply net form one grid. Cells reach the rails only once they are
# legal, so the grid is judged by its own shapes.
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            if {$loose < 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
            incr loose
        }
    }
}
if {$loose > 10} {
    fail "[expr {$loose - 10}] more supply pins off their nets"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "grid $net: $message"
    }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
if {[llength $failures]} {
    puts "check_placed: [llength $failures] failures in [file tail $checkpoint]"
    exit 1
}
puts "check_placed: $::env(FLOW_SDC) clean on [file tail $checkpoint]"
