# ==========================================================================
# spares_spoil.tcl : placed partition with a spare island spoiled
# ==========================================================================
# Run on the partition's placed database with SPARE_FAULT set. The fault
# "island" removes island g21 and closes the scan chains round its flops,
# so that only the island is missing. The fault "open" takes input B of
# spare_g00_nand20 off its tie. The fault "order", on a top, swaps the
# names of islands dsp01 and dsp02, so that one row's numbers turn back.

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set fault $::env(SPARE_FAULT)

# The flow marks spares and their nets dont_touch, which blocks the edit.
proc release {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
}

if {$fault eq "island"} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match spare_g21_* [$inst getName]]} continue
        release $inst
        set scan_in [$inst findITerm SCD]
        if {$scan_in ne "NULL" && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
            set from [$scan_in getNet]
            set to   [[$inst findITerm Q] getNet]
            foreach iterm [$to getITerms] {
                if {[$iterm getInst] ne $inst} {
                    $iterm disconnect
                    $iterm connect $from
                }
            }
            foreach bterm [$to getBTerms] {
                $bterm disconnect
                $bterm connect $from
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    if {!$removed} { error "spoil: no island g21" }
    puts "spoil: island g21 removed, $removed cells"
} elseif {$fault eq "open"} {
    set inst [$block findInst spare_g00_nand20]
    if {$inst eq "NULL"} { error "spoil: no spare_g00_nand20" }
    release $inst
    [$inst findITerm B] disconnect
    puts "spoil: spare_g00_nand20/B left open"
} elseif {$fault eq "order"} {
    set renamed 0
    foreach {from to} {dsp01 swap dsp02 dsp01 swap dsp02} {
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[string match spare_${from}_* $name]} {
                $inst rename [string map [list spare_${from}_ spare_${to}_] $name]
                incr renamed
            }
        }
    }
    if {!$renamed} { error "spoil: no islands dsp01 and dsp02" }
    puts "spoil: islands dsp01 and dsp02 swapped, $renamed names"
} else {
    error "spoil: unknown fault $fault"
}

write_db $::env(FLOW_OUT)/spares_$fault.odb
