# ==========================================================================
# view_check.tcl : partition timing view against the partition itself
# ==========================================================================
# One corner and one side a session. The flat side times the routed
# partition with its scaled parasitics of the corner, and the view side a
# wrapper around the Liberty view alone, both under the constraints that
# write the views. Every port is timed from a zero input or output delay,
# so each figure is the port's own: setup and hold required at an input
# and clock to output at an output.

set side   $::env(VIEW_SIDE)
set corner $::env(FLOW_CORNERS)
set views  $::env(VIEW_DIR)
set out    $::env(VIEW_OUT)
set period 8.0

set ::clock_tree_built 1
set ::blw_block_view 1
if {$side eq "flat"} {
    set checkpoint $::env(FLOW_IN)
    source flow/setup.tcl
    read_spef $views/blw_pair_$corner.spef
} else {
    set ::env(FLOW_NETLIST) $out/view_wrapper.v
    set ::env(FLOW_DESIGN)  view_wrapper
    set ::env(FLOW_BLOCK_LEF) $views/blw_pair.lef
    set wrapper [open $::env(FLOW_NETLIST) w]
    set ports {}
    set lines {}
    set netlist [open $views/blw_pair.v]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend ports $name
            lappend lines "  $direction $range$name;"
        }
        if {[regexp {^\s*endmodule} $line]} break
    }
    close $netlist
    puts $wrapper "module view_wrapper ([join $ports {, }]);"
    puts $wrapper [join $lines \n]
    puts $wrapper "  blw_pair u_pair ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    set ::env(FLOW_BLOCK_LIB_$corner) $views/blw_pair_$corner.lib
    source flow/setup.tcl
}

# --------------------------------------------------------------------------
# Ports from a zero delay
# --------------------------------------------------------------------------
set_input_delay  0 -clock pclk [delete_from_list [all_inputs] [get_ports pclk]]
set_output_delay 0 -clock pclk [all_outputs]

# The paths come one for each path group, asynchronous first, so the
# worst is taken over all of them: rst_n also reaches clock gate enables.
proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind {*}$args]
    if {![llength $paths]} { return "" }
    tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

set report [open $out/$side.$corner.txt w]
foreach port [get_ports -quiet {in_sample[0] in_sample[23] in_valid in_dec[0] in_tx[0] tbl_req tbl_addr[0]
                                tbl_wdata[0] reg_gain_mu[0] rst_n}] {
    set name  [get_full_name $port]
    set setup [worst max -from $port]
    set hold  [worst min -from $port]
    if {$setup eq "" || $hold eq ""} {
        puts $report "$name none"
        continue
    }
    puts $report [format "%s input_setup %.3f input_hold %.3f" $name \
                      [expr {$period - $setup}] [expr {-$hold}]]
}
foreach port [get_ports -quiet {out_sample[0] out_sample[23] out_valid tbl_ack tbl_rdata[0] tbl_busy
                                sts_gain[0] sts_idle}] {
    set name  [get_full_name $port]
    set late  [worst max -to $port]
    set early [worst min -to $port]
    if {$late eq "" || $early eq ""} {
        puts $report "$name none"
        continue
    }
    puts $report [format "%s clock_to_output_max %.3f clock_to_output_min %.3f" $name \
                      [expr {$period - $late}] $early]
}

# Clock arrival at the partition's sinks, or the view's tree path
if {$side eq "flat"} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} { lappend arrivals $arrival }
    }
    puts $report [format "pclk clock_arrival_min %.3f clock_arrival_max %.3f" \
                      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
} else {
    # The view's tree paths at the first input slew of their tables
    set library [open $views/blw_pair_$corner.lib]
    set text [read $library]
    close $library
    set clock [string range $text [string first {pin("pclk")} $text] end]
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path" $clock]
        regexp {values\("([-0-9.]+)} [string range $clock $at end] -> tree($kind)
    }
    puts $report [format "pclk clock_arrival_min %.3f clock_arrival_max %.3f" $tree(min) $tree(max)]
}
close $report
