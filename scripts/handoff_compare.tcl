# ==========================================================================
# handoff_compare.tcl : hand-off figures beside sign-off and flat timing
# ==========================================================================

package require json

set out       $::env(CHECK_OUT)
set corners   $::env(CHECK_CORNERS)
set reports   $::env(CHECK_SIGNOFF)
set parts     $::env(CHECK_PARTS)
set tolerance 0.020
set failures  {}
set report    [open $out/handoff_check.rpt w]

proc say {text} {
    puts $text
    puts $::report $text
}
proc fail {text} {
    lappend ::failures $text
    say "FAIL $text"
}
proc read_table {path} {
    if {![file exists $path]} {
        fail "$path is missing"
        return {}
    }
    set file [open $path]
    set rows [lmap line [split [string trim [read $file]] "\n"] {split $line "\t"}]
    close $file
    return $rows
}

# --------------------------------------------------------------------------
# Views against the sign-off runs
# --------------------------------------------------------------------------
# The difference is taken to the top's run, which times the partitions by
# their views. The partition's own run is shown beside it, although its
# worst paths are often its port budgets, which flat timing has no use for.
set signoff {}
foreach path $reports {
    if {![file exists $path]} {
        fail "sign-off report $path is missing"
        continue
    }
    set file [open $path]
    set data [json::json2dict [read $file]]
    close $file
    # The ECO'd top's run (blw_top_eco) stands for the top
    set level [dict get $data name]
    if {[string match blw_top* $level]} {
        set level blw_top
    }
    dict set signoff $level [dict get $data figures]
}
set kit_corner(slow) slow_1p08V_125C
set kit_corner(typ)  typ_1p20V_25C
set kit_corner(fast) fast_1p32V_m40C

set timing {}
if {"views" in $parts} {
    set timing [read_table $out/timing.tsv]
}
if {[llength $timing] > 0 && [llength $timing] != 10} {
    fail "timing.tsv holds [expr {[llength $timing] - 1}] scenes, not 9"
}
if {[llength $timing] > 0} {
    say "Views timed in one session, against sign-off (worst slack in ns)"
    say [format "%-6s %-5s  %-6s %8s %8s %8s %8s  %s" mode corner check views top pair diff note]
}
foreach row [lrange $timing 1 end] {
    lassign $row mode corner setup hold unannotated partial
    if {$unannotated ne "0" || $partial ne "0"} {
        fail "$mode $corner: $unannotated loaded drivers without parasitics, $partial in part"
    }
    foreach check {setup hold} value [list $setup $hold] {
        if {![string is double -strict $value]} {
            fail "unread $check figure '$value' for $mode $corner"
            continue
        }
        set beside {}
        foreach level {blw_top blw_pair} {
            set key ${check}_slack_${mode}_$kit_corner($corner)_ns
            if {[dict exists $signoff $level $key]} {
                lappend beside [format %.3f [dict get $signoff $level $key]]
            } else {
                lappend beside -
            }
        }
        set note ""
        set diff -
        if {[lindex $beside 0] eq "-"} {
            fail "no $check figure of the top's sign-off for $mode $corner"
        } else {
            set diff [format %+.3f [expr {$value - [lindex $beside 0]}]]
            if {abs($diff) > $tolerance} {
                set note "over 20 ps"
            }
        }
        say [format "%-6s %-5s  %-6s %8.3f %8s %8s %8s  %s" $mode $corner $check $value \
                 {*}$beside $diff $note]
        if {$value < 0} {
            fail [format "views %s %s %s slack %.3f ns" $mode $corner $check $value]
        }
    }
}

# --------------------------------------------------------------------------
# Timing model against flat timing
# --------------------------------------------------------------------------
if {"model" in $parts} {
    say ""
    say "Timing model against flat timing of the same ports (ns)"
}
foreach corner [expr {"model" in $parts ? $corners : {}}] {
    set flat  [read_table $out/model_flat_$corner.tsv]
    set model [read_table $out/model_model_$corner.tsv]
    if {[llength $flat] == 0 || [llength $model] == 0} {
        fail "no arcs at $corner"
        continue
    }
    set values {}
    foreach row $flat {
        dict set values [lrange $row 0 1] flat [lindex $row 2]
    }
    foreach row $model {
        dict set values [lrange $row 0 1] model [lindex $row 2]
    }
    set compared 0
    set worst 0.0
    set worst_arc -
    set model_only {}
    dict for {arc pair} $values {
        if {![dict exists $pair model]} {
            fail "$corner: the model has no [lindex $arc 1] arc at [lindex $arc 0]"
            continue
        }
        if {![dict exists $pair flat]} {
            lappend model_only [join $arc " "]
            continue
        }
        incr compared
        set diff [expr {[dict get $pair model] - [dict get $pair flat]}]
        if {abs($diff) > abs($worst)} {
            set worst $diff
            set worst_arc [join $arc " "]
        }
        if {abs($diff) > $tolerance} {
            fail [format "%s: %s model %.3f flat %.3f" $corner [join $arc " "] \
                      [dict get $pair model] [dict get $pair flat]]
        }
    }
    say [format "%-5s %4d arcs compared, worst difference %+.4f at %s" $corner $compared $worst $worst_arc]
    if {[llength $model_only] > 0} {
        say "      model only, no such path in flat timing: [join $model_only {, }]"
    }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
say ""
if {[llength $parts] == 0} {
    fail "CHECK_PARTS names neither views nor model"
}
if {[llength $failures] > 0} {
    say "FAIL handoff check: [llength $failures] failures"
    close $report
    exit 1
}
say "PASS handoff check ($parts): no negative slack in the views, every model arc within 20 ps of flat timing"
close $report
