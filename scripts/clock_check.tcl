# ==========================================================================
# clock_check.tcl : dsp_clk insertion and skew across both levels
# ==========================================================================

source scripts/flat_design.tcl

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------
# dsp_clk alone, from its pin, through the clock mux and the top's gates
# into the partitions. No derate is set, so each arrival is the corner's
# own.
create_clock -name dsp_clk -period 8.0 [get_ports dsp_clk]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_clk]
set_propagated_clock [all_clocks]

set insertion_limit 4.6
set skew_limit      0.7

# --------------------------------------------------------------------------
# Arrival at every flop and SRAM clock pin
# --------------------------------------------------------------------------
# The rising edge is read early and late at each pin. Clock gates are part
# of the tree and are not sinks.
set head "(dsp_clk ^) r "
set missing {}
set early_by_part {}
set late_by_part  {}
set early_all {}
set late_all  {}
foreach pin [all_registers -clock dsp_clk -rise_clock dsp_clk -clock_pins] {
    set name [get_full_name $pin]
    set part [expr {[regexp {^(u_pair_[a-d])/} $name -> pair] ? $pair : "top"}]
    with_output_to_variable text { report_arrival -digits 5 $pin }
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        lappend missing $name
        continue
    }
    dict lappend early_by_part $part $early
    dict lappend late_by_part  $part $late
    lappend early_all $early
    lappend late_all  $late
}

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------
set report [open $::env(CHECK_OUT)/clock_$corner.rpt w]
puts $report [format "%-9s %6s %8s %8s %8s" part sinks earliest latest spread]
foreach part {top u_pair_a u_pair_b u_pair_c u_pair_d} {
    if {![dict exists $late_by_part $part]} {
        lappend missing "$part: no sink"
        continue
    }
    set low  [tcl::mathfunc::min {*}[dict get $early_by_part $part]]
    set high [tcl::mathfunc::max {*}[dict get $late_by_part $part]]
    puts $report [format "%-9s %6d %8.3f %8.3f %8.3f" $part [llength [dict get $late_by_part $part]] \
                      $low $high [expr {$high - $low}]]
}
set insertion [tcl::mathfunc::max {*}$late_all]
set skew      [expr {$insertion - [tcl::mathfunc::min {*}$early_all]}]
close $report

set failures {}
if {[llength $missing]} {
    lappend failures "[llength $missing] sinks without a dsp_clk arrival, such as [lindex $missing 0]"
}
if {$insertion > $insertion_limit} {
    lappend failures [format "insertion %.3f ns over %.1f ns" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
    lappend failures [format "skew %.3f ns over %.1f ns" $skew $skew_limit]
}
puts [format "%-4s clock %-4s dsp_clk insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), %d sinks" \
          [expr {[llength $failures] ? "FAIL" : "PASS"}] $corner $insertion $insertion_limit \
          $skew $skew_limit [llength $late_all]]
foreach failure $failures {
    puts "FAIL clock $corner: $failure"
}
if {[llength $failures]} {
    exit 1
}
