# ==========================================================================
# spef_heavier.tcl : partition parasitics spoiled for the flat checks
# ==========================================================================
# Run with tclsh on the partition's SPEF: every capacitance, grounded or
# coupled, and every net total is multiplied by the factor. The flat timing
# and the clock check must then fail on the slower partition.
#
#   tclsh tests/cases/spef_heavier.tcl IN.spef OUT.spef FACTOR

lassign $argv source target factor

set in  [open $source]
set out [open $target w]
set section ""
while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -glob -- [lindex $words 0] {
        "\*D_NET" {
            set line [lreplace $words end end [expr {[lindex $words end] * $factor}]]
            set section ""
        }
        "\*CAP" - "\*RES" - "\*CONN" - "\*END" {
            set section [lindex $words 0]
        }
        default {
            if {$section eq "*CAP" && [llength $words] >= 3} {
                set line [lreplace $words end end [expr {[lindex $words end] * $factor}]]
            }
        }
    }
    puts $out $line
}
close $in
close $out
