# ==========================================================================
# capture_classes.tcl : worst capture paths of each class
# ==========================================================================

# In capture every register runs on scan_clk, so each crossing of
# functional mode has a setup and hold check between two trees. The worst
# path of each class goes to the report: each pair of domains, scan_en to
# the scan flops and to the clock gates, and the resets' recovery and
# removal. A register belongs to the domain of its clock mux, and one in a
# partition to that partition's pclk.
proc worst_path {delay args} {
    set ends [find_timing_paths -path_delay $delay {*}$args]
    if {![llength $ends]} {
        return ""
    }
    set end [lindex $ends 0]
    set start [get_full_name [[[$end path] start_path] pin]]
    return [format "%8.3f ns  %-9s %s -> %s" [expr {[$end slack] * 1e9}] [$end check_role] \
                $start [get_full_name [$end pin]]]
}

proc capture_classes {file_name} {
    set domain_cells [dict create]
    foreach domain {dsp cfg ref} {
        set mux_output [get_pins u_${domain}_clock_mux.u_cell/X]
        foreach sink [get_fanout -from $mux_output -endpoints_only] {
            set cell [get_cells -of_objects $sink]
            if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
                dict lappend domain_cells ${domain}_clk $cell
            }
        }
    }
    foreach cell [all_registers -cells] {
        if {[regexp {^u_pair_([a-d])/} [get_full_name $cell] -> pair]} {
            dict lappend domain_cells pclk_$pair $cell
        }
    }
    set classes [open $file_name w]
    dict for {key cells} $domain_cells {
        puts $classes [format "domain %-7s %6d registers" $key [llength $cells]]
    }
    foreach from [dict keys $domain_cells] {
        foreach to [dict keys $domain_cells] {
            foreach delay {max min} {
                set line [worst_path $delay -from [dict get $domain_cells $from] -to [dict get $domain_cells $to]]
                if {$line ne ""} {
                    puts $classes [format "class %-7s -> %-7s %s" $from $to $line]
                }
            }
        }
    }
    set scan_flops [get_pins -quiet -hierarchical */SCE -filter "direction == input"]
    set gates    {}
    set enables  {}
    foreach pin $scan_flops {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} {
            lappend gates $pin
        } else {
            lappend enables $pin
        }
    }
    puts $classes [format "scan_en %d scan flops, %d clock gates" [llength $enables] [llength $gates]]
    foreach delay {max min} {
        puts $classes "class scan_en -> flops   [worst_path $delay -from [get_ports scan_en] -to $enables]"
        puts $classes "class scan_en -> gates   [worst_path $delay -from [get_ports scan_en] -to $gates]"
    }
    # Latest arrival of scan_en at any pin, counted from the port
    set port_arrival [get_property [get_ports scan_en] arrival_max_rise]
    set latest 0.0
    set latest_pin ""
    foreach pin [concat $enables $gates] {
        foreach edge {rise fall} {
            set arrival [get_property $pin arrival_max_$edge]
            if {$arrival ne "" && $arrival - $port_arrival > $latest} {
                set latest [expr {$arrival - $port_arrival}]
                set latest_pin [get_full_name $pin]
            }
        }
    }
    puts $classes [format "scan_en latest arrival %.3f ns after the port, at %s" $latest $latest_pin]

    foreach port {rst_n cfg_rst_n} {
        foreach delay {max min} {
            puts $classes [format "class %-9s -> resets  %s" $port \
                               [worst_path $delay -from [get_ports $port] -path_group {**async_default**}]]
        }
    }
    close $classes
}

