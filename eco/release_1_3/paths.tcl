# ==========================================================================
# paths.tcl : timing of the ECO's new paths in one mode and corner
# ==========================================================================

set checkpoint      $::env(FLOW_IN)
set signoff_sdc     1
set ::clock_tree_built 1
source flow/setup.tcl
source eco/settings.tcl

set_propagated_clock [all_clocks]
set corner [lindex $corners 0]
read_spef $::env(FLOW_SPEF)
set mode [lindex [split [file tail $::env(FLOW_SDC)] .] 1]

# The flag's D pin, reached from the new gates
set block [ord::get_db_block]
set flag  ""
foreach inst [$block getInsts] {
    set output [$inst findITerm Q]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getName] eq $eco_register} {
        set flag [$inst getName]
    }
}
set endpoint [get_pins $flag/D]
set out $::env(FLOW_OUT)/paths_${mode}_$corner.rpt
report_checks -to $endpoint -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out
report_checks -to $endpoint -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $out

proc slack_of {pin kind} {
    set value [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.3f $value] : "untimed"}
}
puts [format "eco: %-5s %-4s flag D setup %8s hold %8s" $mode $corner [slack_of $endpoint max] [slack_of $endpoint min]]

# Slew and load of every net routed again, at its driver
set record [open $::env(ECO_CHANGED)]
while {[gets $record name] >= 0} {
    set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set net_report $::env(FLOW_OUT)/net_${name}_${mode}_$corner.rpt
    report_net -digits 3 $name > $net_report
    set load ""
    set handle [open $net_report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {Total capacitance: *([0-9.]+)} $line -> value]} { set load [format %.1f [expr {$value * 1000.0}]] }
    }
    close $handle
    puts [format "eco: %-5s %-4s %-22s driver %-24s slew %6.3f ns load %6s fF" $mode $corner $name \
              [get_full_name $driver] [get_property $driver slew_max] $load]
}
close $record
