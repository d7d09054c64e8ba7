# ==========================================================================
# place.tcl : new cells legalized in fill windows
# ==========================================================================

set checkpoint $::env(FLOW_IN)
set ::clock_tree_built 1
source flow/setup.tcl
source flow/top/settings.tcl
source flow/top/backend_settings.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc inst_of_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco: net $name has no driver"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# --------------------------------------------------------------------------
# New cells and their groups
# --------------------------------------------------------------------------
set added {}
set record [open [file dirname $::env(FLOW_IN)]/added.txt]
while {[gets $record line] >= 0} {
    lappend added [lindex $line 0]
}
close $record

# Shared decode and the read select beside the command registers, so
# that the registers' own nets grow least, the last gate of the read path
# beside the result register, and each bank's logic beside the bank's
# register that lies nearest to the result register.
set result_at [center [inst_of_net "u_cmd_exec.result\[4\]"]]
set sum_x 0
set sum_y 0
set count 0
foreach name {command_valid command_pair[0] command_pair[1] command_op[0] command_op[1] command_op[2]
              command_address[0] command_address[5] command_data[4]} {
    lassign [center [inst_of_net "u_cmd_exec.$name"]] x y
    incr sum_x $x
    incr sum_y $y
    incr count
}
set command_at [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

set groups [dict create]
foreach name $added {
    if {[regexp {^u_reg_bank_([a-d])\.} $name -> bank]} {
        dict lappend groups bank_$bank $name
    } elseif {$name eq "eco_result_bit4"} {
        dict lappend groups read $name
    } else {
        dict lappend groups command $name
    }
}

set target [dict create read $result_at command $command_at]
foreach bank {a b c d} {
    set best {}
    foreach inst [$block getInsts] {
        if {![string match "u_reg_bank_$bank.*" [$inst getName]] || [lsearch -exact $added [$inst getName]] >= 0} continue
        if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
        set d [distance [center $inst] $result_at]
        if {$best eq {} || $d < [lindex $best 0]} { set best [list $d [center $inst]] }
    }
    dict set target bank_$bank [lindex $best 1]
}

# --------------------------------------------------------------------------
# Released cells locked
# --------------------------------------------------------------------------
set status [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $added [$inst getName]] < 0} {
        dict set status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}

# --------------------------------------------------------------------------
# Fill windows
# --------------------------------------------------------------------------
# Each group's window grows around its target until the fill that it
# holds is twice the width of the group's cells, in a run that takes the
# widest cell. Only that fill is removed, and only fill and decap count.
proc longest_run {cells} {
    set rows [dict create]
    foreach inst $cells {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set longest 0
    dict for {y spans} $rows {
        set start -1
        set end   -1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x0 x1
            if {$x0 != $end} { set start $x0 }
            set end $x1
            set longest [expr {max($longest, $end - $start)}]
        }
    }
    return $longest
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed {}
set windows [open $::env(FLOW_OUT)/windows.txt w]
dict for {group names} $groups {
    set need  0
    set widest 0
    foreach name $names {
        set width [[[$block findInst $name] getMaster] getWidth]
        incr need $width
        set widest [expr {max($widest, $width)}]
    }
    lassign [dict get $target $group] tx ty
    set half_width  [expr {10 * $site_width}]
    set half_height [expr {2 * $row_height}]
    while 1 {
        set box [list [expr {$tx - $half_width}] [expr {$ty - $half_height}] \
                      [expr {$tx + $half_width}] [expr {$ty + $half_height}]]
        set fill {}
        set free 0
        foreach inst [$block getInsts] {
            if {![string match "sg13g2_fill_*" [[$inst getMaster] getName]] &&
                ![string match "sg13g2_decap_*" [[$inst getMaster] getName]]} continue
            set bbox [$inst getBBox]
            if {[$bbox xMin] >= [lindex $box 0] && [$bbox xMax] <= [lindex $box 2] &&
                [$bbox yMin] >= [lindex $box 1] && [$bbox yMax] <= [lindex $box 3]} {
                lappend fill $inst
                incr free [[$inst getMaster] getWidth]
            }
        }
        if {$free >= 2 * $need && [longest_run $fill] >= $widest} break
        set half_width  [expr {$half_width + 10 * $site_width}]
        set half_height [expr {$half_height + $row_height}]
    }
    foreach inst $fill {
        lappend removed [$inst getName]
        dict unset status $inst
        odb::dbInst_destroy $inst
    }
    puts $windows [format "%-8s %10.2f %10.2f %10.2f %10.2f fill %3d removed" $group \
        {*}[lmap value $box {expr {$value / double($dbu)}}] [llength $fill]]

    # The group starts at its target and is legalized into the window.
    foreach name $names {
        set inst [$block findInst $name]
        $inst setLocation $tx $ty
        $inst setPlacementStatus PLACED
    }
}
close $windows

# --------------------------------------------------------------------------
# Legalize
# --------------------------------------------------------------------------
# The windows are filled again by the route stage, after any hold repair.
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Source taps
# --------------------------------------------------------------------------
# The edit joins each input to its register's own output net. Once the
# cells have their places, an input moves to the copy of that net, behind
# the released buffers, whose driver is nearest and below the Liberty
# fanout limit of 8, so that no released driver gets a long new wire.
proc copies {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { lappend found {*}[copies $output] }
        }
    }
    return $found
}

proc driver_center {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [center [$iterm getInst]] }
    }
    error "eco: net [$net getName] has no driver"
}

set record [open $::env(FLOW_OUT)/taps.txt w]
foreach name $added {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [lsearch -exact $added [$net getName]] >= 0} continue
        set best {}
        foreach copy [copies $net] {
            set others [expr {[llength [$copy getITerms]] - 1 - ($copy eq $net ? 1 : 0)}]
            if {$others >= 8} continue
            set d [distance [driver_center $copy] [center $inst]]
            if {$best eq {} || $d < [lindex $best 0]} { set best [list $d $copy] }
        }
        if {$best eq {}} { error "eco: every copy of [$net getName] is at the fanout limit" }
        set copy [lindex $best 1]
        if {$copy ne $net} {
            $iterm disconnect
            $iterm connect $copy
        }
        puts $record [format "%-34s %-4s %-34s from %s" $name [[$iterm getMTerm] getName] [$copy getName] [$net getName]]
    }
}
close $record

# Released cells return to their own status.
dict for {inst value} $status {
    $inst setPlacementStatus $value
}

# --------------------------------------------------------------------------
# Moves, removed fill and checkpoint
# --------------------------------------------------------------------------
set record [open $::env(FLOW_OUT)/placed.txt w]
foreach name $added {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $record [format "%-40s %10.2f %10.2f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $record
set record [open $::env(FLOW_OUT)/fill_removed.txt w]
puts $record [join $removed \n]
close $record
puts "eco: [llength $added] cells placed, [llength $removed] fill cells removed"

write_db $::env(FLOW_OUT)/place.odb
