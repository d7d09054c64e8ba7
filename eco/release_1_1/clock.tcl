# ==========================================================================
# clock.tcl : new flops joined to their bank's clock and reset
# ==========================================================================

set checkpoint $::env(FLOW_IN)
set ::clock_tree_built 1
source flow/setup.tcl
source flow/top/settings.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The nearest released register of a bank whose net on the pin has room
# for one more load under the Liberty fanout limit of 8
proc nearest_with_room {bank flop fx fy pin} {
    set nearest {}
    foreach inst [$::block getInsts] {
        if {![string match "u_reg_bank_$bank.*" [$inst getName]] || $inst eq $flop} continue
        if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
        if {[llength [[[$inst findITerm $pin] getNet] getITerms]] > 8} continue
        lassign [center $inst] x y
        set d [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$nearest eq {} || $d < [lindex $nearest 0]} { set nearest [list $d $inst] }
    }
    if {$nearest eq {}} { error "eco: no register of bank $bank has room on $pin" }
    return [lindex $nearest 1]
}

# --------------------------------------------------------------------------
# Leaf and reset of each new flop
# --------------------------------------------------------------------------
# A new flop takes the clock leaf and the reset net of the nearest
# released register of its own bank, so that it is clocked from a leaf
# buffer of the existing tree and reset like its bank. No clock buffer is
# added and the tree is not rebuilt. A leaf or reset net that already
# drives the Liberty fanout limit of 8 is passed over for the next
# register's.
set record [open $::env(FLOW_OUT)/clock.txt w]
foreach bank {a b c d} {
    set flop [$block findInst "u_reg_bank_$bank.reset_seen\$_DFF_PN0_"]
    if {$flop eq "NULL"} { error "eco: no RESET_SEEN flop in bank $bank" }
    lassign [center $flop] fx fy

    set leaf_from  [nearest_with_room $bank $flop $fx $fy CLK]
    set reset_from [nearest_with_room $bank $flop $fx $fy RESET_B]
    set leaf  [[$leaf_from findITerm CLK] getNet]
    set reset [[$reset_from findITerm RESET_B] getNet]

    # The leaf must be driven by a buffer of the tree.
    set driver {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq {} || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
        error "eco: the clock of [$leaf_from getName] is not a leaf of the tree"
    }

    [$flop findITerm CLK] connect $leaf
    [$flop findITerm RESET_B] connect $reset
    puts $record [format "%-34s leaf %-28s (%s, %2d sinks)  reset %-10s  beside %s" [$flop getName] \
        [$leaf getName] [$driver getName] [expr {[llength [$leaf getITerms]] - 1}] [$reset getName] \
        [$leaf_from getName]]
}
close $record

write_db $::env(FLOW_OUT)/clock.odb
