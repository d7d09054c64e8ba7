# ==========================================================================
# constraints.tcl : top constraints of one mode, resolved for hand-off
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram     RM_IHPSG13_2P_256x32_c2_bm_bist
set source   $::env(HANDOFF_SDC)
set out      $::env(HANDOFF_OUT)

set_thread_count $::env(FLOW_THREADS)

# --------------------------------------------------------------------------
# Routed top at slow and fast
# --------------------------------------------------------------------------
# The partitions are timed by their views here, as sign-off times the top,
# so the reference registers are the top's own.
set cell_lib(slow) slow_1p08V_125C
set cell_lib(fast) fast_1p32V_m40C
set sram_lib(slow) slow_1p08V_125C
set sram_lib(fast) fast_1p32V_m55C

define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_lib($corner).lib
    read_liberty -corner $corner $sram_dir/lib/${sram}_$sram_lib($corner).lib
    read_liberty -corner $corner $::env(HANDOFF_PAIR_LIB_$corner)
}
read_db $::env(FLOW_IN)
foreach corner {slow fast} {
    read_spef -corner $corner $out/blw_top_$corner.spef
}

# --------------------------------------------------------------------------
# Constraints as sign-off reads them
# --------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $source
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Reference register of each clock
# --------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers. The
# register nearest that mean at both corners of this layout is written
# into the file by name, so that the file sources no script of sign-off.
set references {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set words [at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
        dict set references $clock "\[list -clock $clock\]"
        continue
    }
    set pin  [get_full_name [lindex $words $index+1]]
    set name [string map {\[ \\\[ \] \\\]} $pin]
    dict set references $clock "\[list -clock $clock -reference_pin \[get_pins {$name}\]\]"
    if {[llength [get_pins $name]] != 1} {
        error "constraints: reference pin $pin of $clock does not read back"
    }
}

# --------------------------------------------------------------------------
# Resolved file
# --------------------------------------------------------------------------
set input [open $source]
set text  [read $input]
close $input

set source_line {^source\s+\S*/signoff/sdc\.tcl\s*$}
set lines [split $text "\n"]
if {[llength [lsearch -all -regexp $lines $source_line]] != 1} {
    error "constraints: $source does not source sign-off's clock arrival script exactly once"
}

set block [list \
    "# Clock references" \
    "# Each is the register nearest its clock's mean arrival on the routed top" \
    "# at slow and fast. A clock that reaches no register of the top, such as" \
    "# a partition's, has no reference register, as sign-off reads it."]
dict for {clock words} $references {
    lappend block [format "set %-25s %s" "clock_reference($clock)" $words]
}

set resolved {}
foreach line $lines {
    if {[regexp $source_line $line]} {
        lappend resolved {*}$block
        continue
    }
    if {[regsub -all {\[at_mean_arrival ([^\]]+)\]} $line {$clock_reference(\1)} line] == 0 \
            && [string match "*at_mean_arrival*" $line]} {
        error "constraints: unread use of at_mean_arrival: $line"
    }
    lappend resolved $line
}

# The tree is built, so the file ends by propagating every clock.
while {[lindex $resolved end] eq ""} {
    set resolved [lrange $resolved 0 end-1]
}
lappend resolved "" \
    "# --------------------------------------------------------------------------" \
    "# Routed clock trees" \
    "# --------------------------------------------------------------------------" \
    "set_propagated_clock \[all_clocks\]" ""

# The banner is kept and the origin of the file added below it.
set rule [lsearch -all -regexp $resolved {^# =+$}]
if {[llength $rule] < 2} {
    error "constraints: $source has no ruled banner"
}
set resolved [linsert $resolved [expr {[lindex $rule 1] + 1}] "" \
    "# Written for hand-off by flow/handoff/constraints.tcl from $source." \
    "# Reads on its own, with every clock reference resolved on the routed layout."]

set name   [file tail $source]
set output [open $out/$name w]
puts -nonewline $output [join $resolved "\n"]
close $output
puts "constraints: $name with [dict size $references] clock references"
