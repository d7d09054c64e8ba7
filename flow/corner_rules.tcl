# ==========================================================================
# corner_rules.tcl : extraction rules of one corner from the nominal
# ==========================================================================

# The platform's rules are nominal only. A corner's rules are the same
# tables with every capacitance times the corner's factor, and resistance
# left as it is. Run as: tclsh corner_rules.tcl NOMINAL OUTPUT FACTOR
lassign $argv nominal output factor

set input [open $nominal]
set lines [split [read $input] "\n"]
close $input

# Rows of the capacitance tables are distance, coupling, ground
# capacitance and resistance. The resistance tables (RESOVER) hold
# spacings in those columns and are left as they are.
set rows 0
set table ""
set scaled {}
foreach line $lines {
    regexp {^Metal \d+ (\S+)} $line -> table
    set values [regexp -all -inline {\S+} $line]
    if {$table ne "RESOVER" && [llength $values] == 4
            && [string is double -strict [lindex $values 0]]
            && [string is double -strict [lindex $values 3]]} {
        lassign $values distance coupling ground resistance
        set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] \
                      [expr {$ground * $factor}] $resistance]
        incr rows
    }
    lappend scaled $line
}
if {$rows == 0} {
    error "corner_rules: no table rows in $nominal"
}

set file [open $output w]
puts -nonewline $file [join $scaled "\n"]
close $file
puts "corner_rules: $rows rows of $nominal scaled by $factor into $output"
