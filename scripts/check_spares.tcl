# ==========================================================================
# check_spares.tcl : spare-cell islands, their ties, chains and reach
# ==========================================================================

set checkpoint  $::env(FLOW_IN)
set signoff_sdc 1
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set level $::env(FLOW_LEVEL)

set failures {}
proc check {ok text} {
    if {$ok} {
        puts "pass  [string trim $text]"
    } else {
        puts "FAIL  [string trim $text]"
        lappend ::failures $text
    }
}
proc first {items} {
    if {![llength $items]} { return "" }
    set shown [join [lrange $items 0 2] ", "]
    if {[llength $items] > 3} { append shown " and [expr {[llength $items] - 3}] more" }
    return "($shown)"
}

# --------------------------------------------------------------------------
# Islands of the plan
# --------------------------------------------------------------------------
# Every island holds the cells below. Spare gates take the kind from their
# name and only the function from their master, since a resized spare is
# still a spare.
set island_cells {dff 2 nand2 2 nor2 2 a21oi 1 o21ai 1 nand3 1 xor2 1 mux2 1 inv 2 buf 1 tie 4}
set kind_master  {dff sg13g2_sdfrbp_[0-9]+ nand2 sg13g2_nand2_[0-9]+ nor2 sg13g2_nor2_[0-9]+
                  a21oi sg13g2_a21oi_[0-9]+ o21ai sg13g2_o21ai_[0-9]+ nand3 sg13g2_nand3_[0-9]+
                  xor2 sg13g2_xor2_[0-9]+ mux2 sg13g2_mux2_[0-9]+ inv sg13g2_inv_[0-9]+
                  buf sg13g2_buf_[0-9]+ tie sg13g2_tielo}
set gate_kinds   {nand2 nor2 a21oi o21ai nand3 xor2 mux2 inv buf}
set kinds        [dict keys $island_cells]
set reach        200.0
set tie_limit    7

# The pair has a grid of at least 5 rows by 4 columns over its logic and an
# island at each SRAM's pin edge, all on pclk. The top has dsp_clk islands
# along the spine at a pitch of at most 220 um, in one row or in one row
# for each half of the spine, and one island each on cfg_clk and ref_clk.
# Islands added for reach beyond these (x<NN> in the pair, cfg<NN> and
# ref<NN> at the top) are checked like the others.
if {$level eq "pair"} {
    set island_pattern {^(g[0-9][0-9]|sram_c|sram_u|x[0-9][0-9])$}
    set extra_pattern  {^x[0-9][0-9]$}
    set grid_rows      5
    set grid_columns   4
    set dsp_pitch      {}
} else {
    set island_pattern {^(dsp[0-9][0-9]|cfg|cfg[0-9][0-9]|ref|ref[0-9][0-9])$}
    set extra_pattern  {^(cfg|ref)[0-9][0-9]$}
    set dsp_pitch      220.0
}
proc island_clock {island} {
    if {$::level eq "pair"} { return pclk }
    foreach clock {dsp cfg ref} {
        if {[string match $clock* $island]} { return ${clock}_clk }
    }
}

# --------------------------------------------------------------------------
# Spare cells by island and kind
# --------------------------------------------------------------------------
set spares   [dict create]
set spare_of [dict create]
set unparsed {}
set wrong_master {}
set unplaced {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_([a-z0-9_]+)_(dff|nand2|nor2|a21oi|o21ai|nand3|xor2|mux2|inv|buf|tie)([0-9]+)$} \
              $name -> island kind number] || ![regexp $island_pattern $island]} {
        lappend unparsed $name
        continue
    }
    set members [expr {[dict exists $spares $island $kind] ? [dict get $spares $island $kind] : {}}]
    dict set spares $island $kind [linsert $members end $inst]
    dict set spare_of $inst [list $island $kind]
    if {![regexp "^[dict get $kind_master $kind]\$" [[$inst getMaster] getName]]} {
        lappend wrong_master "$name ([[$inst getMaster] getName])"
    }
    if {![$inst isPlaced]} { lappend unplaced $name }
}
check [expr {![llength $unparsed]}] "every spare_* name parses as an island and kind of this level [first $unparsed]"

# Spares that an ECO has used, listed in FLOW_USED with their kind. They
# count as logic from here on, and their island as short of them.
set used       [dict create]
set used_count [dict create]
set unlisted   {}
if {[info exists ::env(FLOW_USED)] && $::env(FLOW_USED) ne ""} {
    set record [open $::env(FLOW_USED)]
    while {[gets $record line] >= 0} {
        if {[string trim $line] eq ""} continue
        set inst [$block findInst [lindex $line 0]]
        if {$inst eq "NULL" || ![dict exists $spare_of $inst]} {
            lappend unlisted [lindex $line 0]
            continue
        }
        lassign [dict get $spare_of $inst] island kind
        dict set used $inst [list $island $kind]
        dict incr used_count "$island $kind"
        dict set spares $island $kind [lsearch -all -inline -not -exact [dict get $spares $island $kind] $inst]
        dict unset spare_of $inst
        puts "used  [$inst getName] ($kind) of island $island"
    }
    close $record
    check [expr {![llength $unlisted]}] "every used cell in [file tail $::env(FLOW_USED)] is a spare of this level [first $unlisted]"
}
check [expr {![llength $wrong_master]}] "every spare's master is of its kind [first $wrong_master]"
check [expr {![llength $unplaced]}] "every spare is placed [first $unplaced]"

# The islands expected: the pair's full grid, at least the planned one, and
# the top's dsp_clk islands numbered without a gap, enough for the pitch.
set found [dict keys $spares]
if {$level eq "pair"} {
    set rows    $grid_rows
    set columns $grid_columns
    foreach island $found {
        if {[regexp {^g([0-9])([0-9])$} $island -> row column]} {
            set rows    [expr {max($rows, $row + 1)}]
            set columns [expr {max($columns, $column + 1)}]
        }
    }
    set expected {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend expected g$row$column
        }
    }
    lappend expected sram_c sram_u
} else {
    set core   [$block getCoreArea]
    set needed [expr {int(ceil([$core dx] / double($dbu) / $dsp_pitch))}]
    set last   [expr {$needed - 1}]
    foreach island $found {
        if {[regexp {^dsp0*([0-9]+)$} $island -> number]} { set last [expr {max($last, $number)}] }
    }
    set expected {}
    for {set number 0} {$number <= $last} {incr number} {
        lappend expected [format dsp%02d $number]
    }
    lappend expected cfg ref
}
lappend expected {*}[lsort [lsearch -all -inline -regexp $found $extra_pattern]]

# --------------------------------------------------------------------------
# Count table
# --------------------------------------------------------------------------
puts ""
puts [format "%-8s %s  %s" island [join [lmap kind $kinds { format %5s $kind }] " "] status]
set missing {}
set short   {}
foreach island $expected {
    set row {}
    set lacking {}
    foreach kind $kinds {
        set count [expr {[dict exists $spares $island $kind] ? [llength [dict get $spares $island $kind]] : 0}]
        set taken [expr {[dict exists $used_count "$island $kind"] ? [dict get $used_count "$island $kind"] : 0}]
        lappend row [format %5d $count]
        if {$count + $taken < [dict get $island_cells $kind] || $count < 1} { lappend lacking $kind }
    }
    if {![dict exists $spares $island]} {
        set status missing
        lappend missing $island
    } elseif {[llength $lacking]} {
        set status "short of [join $lacking /]"
        lappend short "$island ([join $lacking /])"
    } else {
        set status ok
    }
    puts [format "%-8s %s  %s" $island [join $row " "] $status]
}
set spare_count [dict size $spare_of]
puts [format "%-8s %d spare cells in %d islands" all $spare_count [llength $found]]
puts ""
check [expr {![llength $missing]}] "every island present, [llength $expected] expected [first $missing]"
check [expr {![llength $short]}] "every island holds its cells, less those used and at least one of each kind [first $short]"

# The dsp_clk islands are numbered west to east along a row, and row by
# row from south to north. A row ends where the numbers turn back west,
# and every island of a row must lie north of every island of the row
# before it, so that a turn within one row still fails.
if {$level eq "top"} {
    set rows   {}
    set row    {}
    set last_x -1e12
    foreach island $expected {
        if {![string match dsp* $island] || ![dict exists $spares $island]} continue
        set sum   0.0
        set count 0
        set low   1e12
        set high  -1e12
        dict for {kind insts} [dict get $spares $island] {
            foreach inst $insts {
                set box  [$inst getBBox]
                set sum  [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
                set low  [expr {min($low, [$box yMin])}]
                set high [expr {max($high, [$box yMax])}]
                incr count
            }
        }
        set x [expr {$sum / $count / $dbu}]
        if {$x < $last_x} {
            lappend rows $row
            set row {}
        }
        lappend row [list $island $low $high]
        set last_x $x
    }
    lappend rows $row
    set overlaps {}
    for {set index 1} {$index < [llength $rows]} {incr index} {
        set below [lindex $rows [expr {$index - 1}]]
        set above [lindex $rows $index]
        set top    [tcl::mathfunc::max {*}[lmap item $below {lindex $item 2}]]
        set bottom [tcl::mathfunc::min {*}[lmap item $above {lindex $item 1}]]
        if {$bottom <= $top} { lappend overlaps [lindex $above 0 0] }
    }
    set order [expr {[llength $rows] == 1 ? "in one row" : "in each of [llength $rows] rows, south row first"}]
    check [expr {![llength $overlaps]}] "dsp_clk islands numbered west to east $order [first $overlaps]"
}

# --------------------------------------------------------------------------
# Tie cells
# --------------------------------------------------------------------------
# Every spare tie drives spare pins only, at most seven of them.
set tie_net   [dict create]
set overload  {}
set shared    {}
foreach island [dict keys $spares] {
    if {![dict exists $spares $island tie]} continue
    foreach inst [dict get $spares $island tie] {
        set output [$inst findITerm L_LO]
        set net    [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        if {$net eq "NULL"} continue
        dict set tie_net $net $inst
        set loads 0
        set foreign 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            incr loads
            if {![dict exists $spare_of [$iterm getInst]]} { incr foreign }
        }
        incr loads [llength [$net getBTerms]]
        incr foreign [llength [$net getBTerms]]
        if {$loads > $tie_limit} { lappend overload "[$inst getName] ($loads)" }
        if {$foreign} { lappend shared "[$inst getName] ($foreign)" }
    }
}
check [expr {![llength $overload]}] "every spare tie drives at most $tie_limit loads [first $overload]"
check [expr {![llength $shared]}] "spare ties drive spare pins only [first $shared]"

proc tied {iterm} {
    set net [$iterm getNet]
    expr {$net ne "NULL" && [dict exists $::tie_net $net]}
}
proc open_output {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 1 }
    expr {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}
}

# --------------------------------------------------------------------------
# Combinational spares
# --------------------------------------------------------------------------
set loose_input  {}
set used_output  {}
set gate_count   0
dict for {inst where} $spare_of {
    lassign $where island kind
    if {$kind in {dff tie}} continue
    incr gate_count
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal] && ![tied $iterm]} { lappend loose_input $pin }
        if {[$iterm isOutputSignal] && ![open_output $iterm]} { lappend used_output $pin }
    }
}
check [expr {![llength $loose_input]}] "every input of $gate_count spare gates on a spare tie [first $loose_input]"
check [expr {![llength $used_output]}] "every output of the spare gates open [first $used_output]"

# A used spare has left its ties and drives logic
set idle {}
dict for {inst where} $used {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [tied $iterm])} { lappend idle $pin }
        if {[$iterm isOutputSignal] && [open_output $iterm]} { lappend idle $pin }
    }
}
if {[dict size $used]} {
    check [expr {![llength $idle]}] "every input of [dict size $used] used spares off the ties and every output driving logic [first $idle]"
}

# --------------------------------------------------------------------------
# Clocks and registers
# --------------------------------------------------------------------------
# Registers and their clock pins come from the timing graph of the
# functional mode. A generated clock counts as the clock that feeds it.
proc db_insts {cells} {
    lmap cell $cells { sta::sta_to_db_inst $cell }
}
set registers  [dict create]
set clock_pins [dict create]
foreach inst [db_insts [all_registers]] {
    dict set registers $inst {}
}
set roots {}
set generated {}
set clocked_by [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[get_property $clock is_generated]} {
        lappend generated $name
    } else {
        lappend roots $name
    }
    set clocked($name) [db_insts [all_registers -clock $name]]
    foreach inst $clocked($name) { dict lappend clocked_by $inst $name }
    foreach pin [all_registers -clock $name -clock_pins] {
        dict set clock_pins [sta::sta_to_db_pin $pin] 1
    }
}
check [expr {[dict size $registers] > 0 && [llength $roots] > 0}] \
    "[dict size $registers] registers on clocks [join [lsort $roots]] [join [lsort $generated]]"

proc buffer_like {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}
proc inverter {inst} {
    regexp {^sg13g2_inv} [[$inst getMaster] getName]
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} { return $bterm }
    }
    return NULL
}
proc outputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}
proc inputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

# --------------------------------------------------------------------------
# Clock network
# --------------------------------------------------------------------------
# A clock cell lies downstream of a clock's source and upstream of a
# register's clock pin, both traced through cells that are not registers.
set upstream [dict create]
set queue {}
foreach iterm [dict keys $clock_pins] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend queue $net }
}
while {[llength $queue]} {
    set net   [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set source [driver $net]
    if {$source eq "NULL" || [string match *dbBTerm $source]} continue
    set inst [$source getInst]
    if {[dict exists $registers $inst] || [dict exists $upstream $inst]} continue
    dict set upstream $inst 1
    foreach iterm [inputs $inst] {
        if {[$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
}

set clock_cell [dict create]
set master_of  [dict create]
foreach root $roots {
    dict set master_of $root $root
    set queue {}
    foreach source [get_property [get_clocks $root] sources] {
        if {[get_property $source is_port]} {
            set net [[$block findBTerm [get_full_name $source]] getNet]
        } else {
            set net [[sta::sta_to_db_pin $source] getNet]
        }
        if {$net ne "NULL"} { lappend queue $net }
    }
    set seen [dict create]
    while {[llength $queue]} {
        set net   [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $registers $inst] || [dict exists $seen $inst]} continue
            dict set seen $inst 1
            if {![dict exists $upstream $inst]} continue
            dict lappend clock_cell $inst $root
            lappend queue {*}[outputs $inst]
        }
    }
}
set lost {}
foreach name $generated {
    foreach source [get_property [get_clocks $name] sources] {
        set inst [sta::sta_to_db_inst [get_property $source instance]]
        if {[dict exists $clock_cell $inst]} {
            dict set master_of $name [lindex [dict get $clock_cell $inst] 0]
        }
    }
    if {![dict exists $master_of $name]} { lappend lost $name }
}
check [expr {![llength $lost]}] "every generated clock traced to its source clock [first $lost]"

foreach clock [array names clocked] {
    if {![dict exists $master_of $clock]} continue
    set domain [dict get $master_of $clock]
    foreach inst $clocked($clock) {
        if {$domain ni [dict get $registers $inst]} { dict lappend registers $inst $domain }
    }
}

# --------------------------------------------------------------------------
# Spare flops
# --------------------------------------------------------------------------
# The root of a pin is the first driver above it that is not a buffer, with
# the parity of the inverters passed on the way.
proc root_of {iterm} {
    set net    [$iterm getNet]
    set parity 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return {open {} 0} }
        set source [driver $net]
        if {$source eq "NULL"} { return {open {} 0} }
        if {[string match *dbBTerm $source]} { return [list port [$source getName] $parity] }
        set inst [$source getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { return [list tie [$inst getName] $parity] }
        if {![buffer_like $inst]} { return [list cell [$inst getName] $parity] }
        if {[inverter $inst]} { set parity [expr {!$parity}] }
        set net [[lindex [inputs $inst] 0] getNet]
    }
    return {open {} 0}
}

# Resets of the other flops of each domain
set reset_roots [dict create]
dict for {inst domains} $registers {
    if {[dict exists $spare_of $inst]} continue
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL"} continue
    set root [root_of $pin]
    foreach domain $domains { dict set reset_roots $root $domain 1 }
}

# The scan chains, from each scan_in port along SCD and Q to a scan_out
# port. At the top a chain passes through a partition from its scan_in pin
# to the scan_out pin of the same index.
proc next_on_chain {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} continue
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> index]} {
            set through [$inst findITerm "scan_out\[$index\]"]
            if {$through ne "NULL" && [$through getNet] ne "NULL"} { return [list through [$through getNet]] }
        }
        if {[buffer_like $inst]} {
            foreach net [outputs $inst] {
                set found [next_on_chain $net]
                if {$found ne ""} { return $found }
            }
        }
    }
    return ""
}
set chain_of [dict create]
set chains   [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    set net   [$bterm getNet]
    set flops {}
    set end   {}
    set steps 0
    while {$net ne "NULL" && $net ne "" && [incr steps] < 100000} {
        lassign [next_on_chain $net] kind item
        if {$kind eq "port"} {
            set end $item
            break
        } elseif {$kind eq "through"} {
            set net $item
        } elseif {$kind eq "flop"} {
            if {[dict exists $chain_of $item]} break
            lappend flops $item
            dict set chain_of $item $index
            set net [[$item findITerm Q] getNet]
        } else {
            break
        }
    }
    dict set chains $index [list $flops [expr {$end eq "scan_out\[$index\]"}]]
}

# Q reaches scan pins only: the next SCD, a scan_out port or a partition's
# scan_in pin, through buffers that lead on to one. The result is the
# number of scan pins reached, or -1 where anything else is driven.
proc scan_pins {net} {
    set reached 0
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} { return -1 }
        incr reached
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
            incr reached
            continue
        }
        if {![buffer_like $inst] || [dict exists $::spare_of $inst]} { return -1 }
        set onward 0
        foreach next [outputs $inst] {
            set count [scan_pins $next]
            if {$count < 0} { return -1 }
            incr onward $count
        }
        if {!$onward} { return -1 }
        incr reached $onward
    }
    return $reached
}

set problems [dict create]
set flop_count 0
dict for {inst where} $spare_of {
    lassign $where island kind
    if {$kind ne "dff"} continue
    incr flop_count
    set name  [$inst getName]
    set clock [island_clock $island]
    set pin   [$inst findITerm D]
    if {$pin eq "NULL" || ![tied $pin]} { dict lappend problems "D not on a spare tie" $name }
    set on [expr {[dict exists $clocked_by $inst] ? [dict get $clocked_by $inst] : "none"}]
    if {$on ne [list $clock]} {
        dict lappend problems "not clocked by its island's clock alone" "$name ($on)"
    }
    set root [root_of [$inst findITerm RESET_B]]
    if {[lindex $root 0] in {open tie}} {
        dict lappend problems "reset tied or open" $name
    } elseif {![dict exists $reset_roots $root $clock]} {
        dict lappend problems "reset shared with no other $clock flop" "$name ([lindex $root 1])"
    }
    if {[root_of [$inst findITerm SCE]] ne {port scan_en 0}} {
        dict lappend problems "SCE not on the scan_en tree" $name
    }
    if {![dict exists $chain_of $inst]} {
        dict lappend problems "on no chain" $name
    } else {
        set index [dict get $chain_of $inst]
        lassign [dict get $chains $index] flops whole
        set others 0
        foreach flop $flops {
            if {![dict exists $registers $flop] || $clock ni [dict get $registers $flop]} { incr others }
        }
        if {!$whole} { dict lappend problems "chain does not reach its scan_out" "$name (chain $index)" }
        if {$others} { dict lappend problems "chain holds flops of other clocks" "$name (chain $index, $others)" }
    }
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL" || [scan_pins [$output getNet]] != 1} {
        dict lappend problems "Q drives more or less than the next scan pin" $name
    }
    set inverted [$inst findITerm Q_N]
    if {$inverted ne "NULL" && ![open_output $inverted]} { dict lappend problems "Q_N is used" $name }
}
dict for {problem names} $problems {
    check 0 "spare flops: $problem [first $names]"
}
check [expr {$flop_count > 0 && ![dict size $problems]}] \
    "$flop_count spare flops tied, clocked, reset, on scan_en and on a chain of their clock"

# --------------------------------------------------------------------------
# Clock domains of the logic
# --------------------------------------------------------------------------
# Trees of the mode ports (scan_en, scan_mode and scan_clk, held by the
# functional constraints) are constant in this mode and take no domain.
sta::find_logic_constants
set mode_cell [dict create]
set queue {}
foreach port [all_inputs] {
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        if {$net ne "NULL"} { lappend queue $net }
    }
}
while {[llength $queue]} {
    set net   [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![buffer_like $inst] || [dict exists $mode_cell $inst]} continue
        dict set mode_cell $inst 1
        lappend queue {*}[outputs $inst]
    }
}

proc stops {inst} {
    expr {[dict exists $::registers $inst] || [dict exists $::clock_cell $inst] || [dict exists $::mode_cell $inst]}
}

# Fan-out: every cell takes the domains of the registers that its output
# reaches, through cells that are not registers. A clock gate's enable
# counts as a register pin of the gate's clock.
proc mark_fanout {domain nets} {
    upvar #0 fanout marks
    set queue $nets
    while {[llength $queue]} {
        set net   [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set source [driver $net]
        if {$source eq "NULL" || [string match *dbBTerm $source]} continue
        set inst [$source getInst]
        if {[stops $inst]} continue
        if {[info exists marks($inst)] && $domain in $marks($inst)} continue
        lappend marks($inst) $domain
        foreach iterm [inputs $inst] {
            if {[$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
        }
    }
}

# Fan-in: cells that reach no register take the domains of the registers
# that feed them.
proc mark_fanin {domain nets} {
    upvar #0 fanin marks
    set queue $nets
    while {[llength $queue]} {
        set net   [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[stops $inst]} continue
            if {[info exists marks($inst)] && $domain in $marks($inst)} continue
            lappend marks($inst) $domain
            lappend queue {*}[outputs $inst]
        }
    }
}

set endpoints [dict create]
set startpoints [dict create]
# Asynchronous resets and the scan path are no data of a clock: a reset
# or scan buffer needs spare gates near it, but no spare flop.
proc data_pin {iterm} {
    expr {![regexp {^(RESET_B|SCD|SCE|rst_n|scan_.*)$} [[$iterm getMTerm] getName]]}
}
dict for {inst domains} $registers {
    foreach iterm [inputs $inst] {
        if {[dict exists $clock_pins $iterm] || [$iterm getNet] eq "NULL" || ![data_pin $iterm]} continue
        foreach domain $domains { dict lappend endpoints $domain [$iterm getNet] }
    }
    foreach domain $domains { dict lappend startpoints $domain {*}[outputs $inst] }
}
dict for {inst domains} $clock_cell {
    set gate 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} { set gate 1 }
    }
    if {!$gate} continue
    foreach iterm [inputs $inst] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getNet] eq "NULL"} continue
        foreach domain $domains { dict lappend endpoints $domain [$iterm getNet] }
    }
}
# Cells that reach only resets and the scan path, the scan outputs
# included, need spare gates nearby, and no spare flop.
set async_cell [dict create]
set queue {}
dict for {inst domains} $registers {
    foreach iterm [inputs $inst] {
        if {![data_pin $iterm] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
}
set async_seen [dict create]
while {[llength $queue]} {
    set net   [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $async_seen $net]} continue
    dict set async_seen $net 1
    set source [driver $net]
    if {$source eq "NULL" || [string match *dbBTerm $source]} continue
    set inst [$source getInst]
    if {[stops $inst] || [dict exists $async_cell $inst]} continue
    dict set async_cell $inst 1
    foreach iterm [inputs $inst] {
        if {[$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
}

array set fanout {}
array set fanin  {}
dict for {domain nets} $endpoints   { mark_fanout $domain [lsort -unique $nets] }
dict for {domain nets} $startpoints { mark_fanin  $domain [lsort -unique $nets] }

# Cells fed by tie cells alone, and tie cells that reach no register, are
# constant and take no domain.
set tie_outputs {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] && ![dict exists $spare_of $inst]} {
        lappend tie_outputs {*}[outputs $inst]
    }
}
mark_fanin constant $tie_outputs

# --------------------------------------------------------------------------
# Reach
# --------------------------------------------------------------------------
# Logic cells are the standard cells less fill, decap, taps, antenna
# diodes and the spares. Distances are Manhattan between cell centres.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]
}
proc nearest {x y points} {
    set best 1e12
    foreach {px py} $points {
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best} { set best $distance }
    }
    return $best
}

set targets [dict create]
foreach kind $gate_kinds { dict set targets $kind {} }
dict for {inst where} $spare_of {
    lassign $where island kind
    if {![$inst isPlaced]} continue
    if {$kind in $gate_kinds} {
        dict lappend targets $kind {*}[centre $inst]
    } elseif {$kind eq "dff" && [dict exists $registers $inst]} {
        foreach domain [dict get $registers $inst] { dict lappend targets "flop $domain" {*}[centre $inst] }
    }
}

set cells {}
set unplaced_cells 0
set classes [dict create clock 0 register 0 fanout 0 fanin 0 constant 0 mode 0 reset 0 none 0]
set nodomain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[regexp {^sg13g2_(fill|decap|antenna|tap)} [$master getName]]} continue
    if {[dict exists $spare_of $inst]} continue
    if {![$inst isPlaced]} {
        incr unplaced_cells
        continue
    }
    if {[dict exists $clock_cell $inst]} {
        set domains [dict get $clock_cell $inst]
        dict incr classes clock
    } elseif {[dict exists $registers $inst]} {
        set domains [dict get $registers $inst]
        dict incr classes register
    } elseif {[info exists fanout($inst)]} {
        set domains $fanout($inst)
        dict incr classes fanout
    } elseif {[dict exists $async_cell $inst]} {
        set domains {}
        dict incr classes reset
    } elseif {[info exists fanin($inst)] && [llength [lsearch -all -inline -not $fanin($inst) constant]]} {
        set domains [lsearch -all -inline -not $fanin($inst) constant]
        dict incr classes fanin
    } elseif {[info exists fanin($inst)] || [string match sg13g2_tie* [$master getName]]} {
        set domains {}
        dict incr classes constant
    } elseif {[dict exists $mode_cell $inst]} {
        set domains {}
        dict incr classes mode
    } else {
        set domains {}
        dict incr classes none
        lappend nodomain [$inst getName]
    }
    lappend cells [list $inst {*}[centre $inst] $domains]
}
check [expr {$unplaced_cells == 0}] "every logic cell placed ($unplaced_cells not)"
check [expr {[llength $cells] > 0}] "[llength $cells] logic cells: [dict get $classes clock] on clock trees,\
    [dict get $classes register] registers, [dict get $classes fanout] by fan-out, [dict get $classes fanin] by fan-in,\
    [dict get $classes constant] constant, [dict get $classes mode] on mode trees,\
    [dict get $classes reset] on resets or the scan path alone"
check [expr {![llength $nodomain]}] "every logic cell that is not constant has a clock domain [first $nodomain]"

proc measure {cells targets reach} {
    set result [dict create]
    dict for {target points} $targets {
        dict set result $target [list 0 0.0 {} 0]
    }
    foreach cell $cells {
        lassign $cell inst x y domains
        set wanted [dict keys $targets]
        set wanted [lsearch -all -inline -not -glob $wanted "flop *"]
        foreach domain $domains { lappend wanted "flop $domain" }
        foreach target $wanted {
            if {![dict exists $result $target]} { dict set result $target [list 0 0.0 {} 0] }
            lassign [dict get $result $target] count worst at beyond
            set points [expr {[dict exists $targets $target] ? [dict get $targets $target] : {}}]
            set distance [nearest $x $y $points]
            incr count
            if {$distance > $worst} {
                set worst $distance
                set at    [$inst getName]
            }
            if {$distance > $reach} { incr beyond }
            dict set result $target [list $count $worst $at $beyond]
        }
    }
    return $result
}
set result [measure $cells $targets $reach]

puts ""
puts [format "%-16s %7s %7s %10s %7s  %s" target spares cells "worst um" beyond "worst cell"]
foreach target [lsort [dict keys $result]] {
    lassign [dict get $result $target] count worst at beyond
    set spares_here [expr {[dict exists $targets $target] ? [llength [dict get $targets $target]] / 2 : 0}]
    set shown [expr {$worst >= 1e11 ? "none" : [format %.1f $worst]}]
    if {$worst >= 1e11} { set at - }
    puts [format "%-16s %7d %7d %10s %7d  %s" $target $spares_here $count $shown $beyond $at]
}
puts ""
foreach target [lsort [dict keys $result]] {
    lassign [dict get $result $target] count worst at beyond
    if {$worst >= 1e11} {
        check 0 "reach $target: no spare of it placed"
    } else {
        check [expr {$beyond == 0}] [format "reach %s: %d of %d cells beyond %.0f um, worst %.1f um at %s" \
                                         $target $beyond $count $reach $worst $at]
    }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
set name [file tail $checkpoint]
if {[llength $failures]} {
    puts "spares: FAIL $level [llength $failures] failures on $name"
    exit 1
}
puts "spares: PASS $level, [llength $expected] islands, $spare_count spare cells, reach within $reach um on $name"
