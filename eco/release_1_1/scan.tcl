# ==========================================================================
# scan.tcl : new flops stitched into their bank's chain
# ==========================================================================

set checkpoint $::env(FLOW_IN)
set ::clock_tree_built 1
source flow/setup.tcl
source flow/top/settings.tcl

set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The flop whose scan input follows a register in its chain
proc successor {inst} {
    set found {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { lappend found $iterm }
    }
    if {[llength $found] > 1} { error "eco: [$inst getName] feeds [llength $found] scan inputs" }
    return $found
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
# Stitch
# --------------------------------------------------------------------------
# A new flop goes into the chain right after the nearest register of its
# bank that has a successor, so the chain of that bank's dsp_clk flops
# grows by one and its order elsewhere stays as it was.
set record [open $::env(FLOW_OUT)/scan.txt w]
foreach bank {a b c d} {
    set flop [$block findInst "u_reg_bank_$bank.reset_seen\$_DFF_PN0_"]
    lassign [center $flop] fx fy

    set nearest {}
    foreach inst [$block getInsts] {
        if {![string match "u_reg_bank_$bank.*" [$inst getName]] || $inst eq $flop} continue
        if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
        if {[successor $inst] eq {}} continue
        lassign [center $inst] x y
        set d [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$nearest eq {} || $d < [lindex $nearest 0]} { set nearest [list $d $inst] }
    }
    set before [lindex $nearest 1]
    set next   [successor $before]
    set after  [$next getInst]

    # Scan data and enable
    [$flop findITerm SCD] connect [[$before findITerm Q] getNet]
    set enable [[$after findITerm SCE] getNet]
    if {[llength [$enable getITerms]] > 8} {
        set enable [[[nearest_with_room $bank $flop $fx $fy SCE] findITerm SCE] getNet]
    }
    [$flop findITerm SCE] connect $enable
    $next disconnect
    $next connect [[$flop findITerm Q] getNet]
    puts $record [format "%-34s after %-44s before %s" [$flop getName] [$before getName] [$after getName]]
}
close $record

# Every pin of the new flops is joined.
foreach bank {a b c d} {
    set flop [$block findInst "u_reg_bank_$bank.reset_seen\$_DFF_PN0_"]
    foreach pin {D SCD SCE CLK RESET_B Q} {
        if {[[$flop findITerm $pin] getNet] eq "NULL"} { error "eco: [$flop getName]/$pin is not joined" }
    }
}

write_db $::env(FLOW_OUT)/scan.odb
