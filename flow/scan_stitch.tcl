# ==========================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ==========================================================================

set checkpoint $::env(FLOW_IN)
source flow/setup.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set scan_ff sg13g2_sdfrbp*

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# --------------------------------------------------------------------------
# Flops by clock
# --------------------------------------------------------------------------
# A chain takes flops of its own clocks only, so no chain crosses a clock
# domain. Flops that no chain's clocks reach stop the stage.
set groups [lsort -unique $scan_chain_clocks]
set owner  [dict create]
foreach group $groups {
    foreach clock [get_clocks $group] {
        foreach cell [all_registers -clock [get_name $clock] -edge_triggered] {
            set inst [$block findInst [get_full_name $cell]]
            if {![string match $scan_ff [[$inst getMaster] getName]]} continue
            if {[dict exists $owner $inst] && [dict get $owner $inst] ne $group} {
                error "scan: [$inst getName] is clocked by [dict get $owner $inst] and $group"
            }
            dict set owner $inst $group
        }
    }
}
set unowned {}
foreach inst [$block getInsts] {
    if {[string match $scan_ff [[$inst getMaster] getName]] && ![dict exists $owner $inst]} {
        lappend unowned [$inst getName]
    }
}
if {[llength $unowned]} {
    error "scan: [llength $unowned] flops on no chain's clock, such as [lindex $unowned 0]"
}

# --------------------------------------------------------------------------
# Synchronizers
# --------------------------------------------------------------------------
# The second stage follows its first stage at once, so that the first
# stage's output reaches no other flop and no chain ends on it.
set second_of [dict create]
set is_second [dict create]
if {$sync_first_pattern ne ""} {
    foreach cell [get_cells -hierarchical $sync_first_pattern -filter "ref_name =~ $scan_ff"] {
        set first [$block findInst [get_full_name $cell]]
        set q_net [[$first findITerm Q] getNet]
        set next  {}
        foreach iterm [$q_net getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [string match $scan_ff [[[$iterm getInst] getMaster] getName]]} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1} {
            error "scan: synchronizer [$first getName] drives [llength $next] flops"
        }
        dict set second_of $first [lindex $next 0]
        dict set is_second [lindex $next 0] 1
    }
}

# --------------------------------------------------------------------------
# Order by location
# --------------------------------------------------------------------------
# The flops of a clock are cut into upright slices of equal count, one for
# each of its chains, west to east. Each slice is walked in bands from the
# north edge, where the scan pins are, alternating east and west.
set chains [dict create]
foreach group $groups {
    set members {}
    dict for {inst clock} $owner {
        if {$clock eq $group && ![dict exists $is_second $inst]} {
            lappend members [list $inst {*}[location $inst]]
        }
    }
    set indexes [lsearch -all -exact $scan_chain_clocks $group]
    set count   [llength $indexes]
    set members [lsort -real -index 1 $members]
    set size    [expr {int(ceil([llength $members] / double($count)))}]
    set slice 0
    foreach index $indexes {
        set part  [lrange $members [expr {$slice * $size}] [expr {($slice + 1) * $size - 1}]]
        set bands [dict create]
        foreach member $part {
            dict lappend bands [expr {int(floor([lindex $member 2] / $scan_band))}] $member
        }
        set walk {}
        set east 1
        foreach band [lsort -integer -decreasing [dict keys $bands]] {
            set row [lsort -real -index 1 [dict get $bands $band]]
            if {!$east} { set row [lreverse $row] }
            set east [expr {!$east}]
            foreach member $row {
                lappend walk [lindex $member 0]
            }
        }

        # The flops behind one clock gate follow each other where the walk
        # first meets one of them. Their subtree is skewed against its
        # neighbours' by the gate, and a chain that jumps between subtrees
        # needed a hold buffer on almost every link of the aligner.
        set gated [dict create]
        set clock_count [dict create]
        foreach inst $walk {
            set net [[$inst findITerm CLK] getNet]
            dict lappend gated $net $inst
            dict incr clock_count $net
        }
        set free [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_count] 0]
        set order {}
        set done [dict create]
        foreach inst $walk {
            set net [[$inst findITerm CLK] getNet]
            if {$net eq $free} {
                set next [list $inst]
            } elseif {![dict exists $done $net]} {
                set next [dict get $gated $net]
                dict set done $net 1
            } else {
                continue
            }
            foreach flop $next {
                lappend order $flop
                if {[dict exists $second_of $flop]} {
                    lappend order [dict get $second_of $flop]
                }
            }
        }
        dict set chains $index $order
        incr slice
    }
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

dict for {index order} $chains {
    set port [expr {$index + $scan_first_chain}]
    set from [port_net "scan_in\[$port\]"]
    foreach inst $order {
        set scan_in [$inst findITerm SCD]
        $scan_in disconnect
        $scan_in connect $from
        set from [[$inst findITerm Q] getNet]
    }

    # The RTL ties the scan output low: its driver gives way to the tail.
    set out_net [port_net "scan_out\[$port\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set dangling 1
            foreach other [$driver getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set dangling 0 }
            }
            if {$dangling} { odb::dbInst_destroy $driver }
        }
    }
    set tail_q [[[lindex $order end] findITerm Q] getNet]
    set bterm  [$block findBTerm "scan_out\[$port\]"]
    $bterm disconnect
    odb::dbNet_destroy $out_net
    $bterm connect $tail_q
    puts [format "scan: chain %d on %s, %d flops, %s to %s" $port \
              [lindex $scan_chain_clocks $index] [llength $order] \
              [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Tie cells and buffers left without a load go, spares aside.
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set used 1 }
        }
    }
    if {!$used} { odb::dbInst_destroy $inst }
}

write_db  $::env(FLOW_OUT)/stitch.odb
write_def $::env(FLOW_OUT)/stitch.def
