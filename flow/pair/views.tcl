# ==========================================================================
# views.tcl : pair abstract, timing view, netlist and parasitics
# ==========================================================================

# One corner a session: with several loaded, the fast view would take the
# slow clock-to-output and hide hold misses at the top. The top's own
# cells drive the pins there, so the constraints are read without the
# partition's port drivers. scan_en stays free, so that the view also
# holds the scan paths for the top's shift mode.
set checkpoint $::env(FLOW_IN)
set ::clock_tree_built 1
set ::blw_block_view 1
source flow/setup.tcl

set corner [lindex $corners 0]
set out    $::env(FLOW_OUT)

# Each corner is extracted with its own rules, and the timer reads the
# parasitics only from a SPEF.
extract_parasitics -ext_model_file $::env(FLOW_RULES)/$corner.rules
write_spef $out/blw_pair_$corner.spef
read_spef $out/blw_pair_$corner.spef

write_timing_model -library_name blw_pair_$corner -cell_name blw_pair $out/blw_pair_$corner.lib

# --------------------------------------------------------------------------
# Clock arrival inside the partition
# --------------------------------------------------------------------------
# The view carries only the latest sink's latency. The top's tree centres
# its own registers on the middle of the partition's earliest and latest
# sink, which it reads from this file. Arrivals are read without the
# derates, as the flat clock check reads them.
unset_timing_derate
set early {}
set late  {}
foreach pin [all_registers -clock pclk -rise_clock pclk -clock_pins] {
    with_output_to_variable text { report_arrival -digits 5 $pin }
    set at [string first "(pclk ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 11}] end] %f:%f low high] != 2} {
        error "views: no pclk arrival at [get_full_name $pin]"
    }
    lappend early $low
    lappend late  $high
}
set clock_file [open $out/blw_pair_clock_$corner.txt w]
puts $clock_file [format "sinks %d earliest %.4f latest %.4f" [llength $late] \
                      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
close $clock_file

# --------------------------------------------------------------------------
# Corner-free views
# --------------------------------------------------------------------------
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/blw_pair.lef
    write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $out/blw_pair.v
}
if {$corner eq "typ"} {
    file copy -force $out/blw_pair_typ.spef $out/blw_pair.spef
}
