# ==========================================================================
# scan_swap.tcl : replace every flop by the scan flop
# ==========================================================================

set checkpoint $::env(FLOW_IN)
source flow/setup.tcl

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_ff [$db findMaster sg13g2_sdfrbp_1]
set scan_q  [$db findMaster sg13g2_sdfrbpq_1]
set scan_en [[$block findBTerm scan_en] getNet]

# --------------------------------------------------------------------------
# Flops
# --------------------------------------------------------------------------
# The scan flop has the pins of the plain one plus SCD and SCE, so each
# flop is made anew under its own name, in its own placement group, and
# takes over its nets. SCD loops back from Q until the chains are stitched
# by location, to avoid one tie net with thousands of loads before
# placement. From release 1.4 a flop whose Q_N is unused becomes the
# q-only scan flop, 5.44 um2 smaller, which makes room for the aligner's
# read tree within the outline.
set swapped 0
set q_only  0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_dfrbp*_1 $master]} continue

    set name   [$inst getName]
    set group  [$inst getGroup]
    set nets   {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set flop_master [expr {[dict exists $nets Q_N] ? $scan_ff : $scan_q}]
    if {$flop_master eq $scan_q} { incr q_only }
    set flop [odb::dbInst_create $block $flop_master $name]
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    if {![dict exists $nets Q]} {
        set q_net [odb::dbNet_create $block ${name}_q]
        [$flop findITerm Q] connect $q_net
        dict set nets Q $q_net
    }
    [$flop findITerm SCD] connect [dict get $nets Q]
    [$flop findITerm SCE] connect $scan_en
    incr swapped
}
puts "scan: $swapped flops swapped, $q_only of them to [$scan_q getName] and the rest to [$scan_ff getName]"

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------
# Gates that synthesis inferred have their test enable tied low. It goes
# to scan_en, so that shift clocks every flop behind them.
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test [$inst findITerm SCE]
    set net  [$test getNet]
    if {$net eq "NULL" || $net eq $scan_en} {
        if {$net eq "NULL"} {
            $test connect $scan_en
            incr gates
        }
        continue
    }
    set tied 0
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
            set tied 1
        }
    }
    if {$tied} {
        $test disconnect
        $test connect $scan_en
        incr gates
    }
}
puts "scan: $gates clock gates enabled by scan_en"

# Tie cells left without a load go.
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

write_db  $::env(FLOW_OUT)/scan.odb
write_def $::env(FLOW_OUT)/scan.def
