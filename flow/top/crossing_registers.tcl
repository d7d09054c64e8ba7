# ==========================================================================
# crossing_registers.tcl : registers fed from another clock domain
# ==========================================================================

# Under scan_clk each of the three clock muxes roots one domain. A register
# whose data input starts at a register below another mux takes data from
# another domain, and its clock pin is returned.
proc crossing_clock_pins {} {
    set scan_port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets scan_clk] -filter "direction == input"]]
    set domain_of [dict create]
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $scan_port_buffer -filter "direction == output"]] \
                     -filter "direction == input"] {
        set mux [get_cells -of_objects $pin]
        foreach sink [get_fanout -from [get_pins -of_objects $mux -filter "direction == output"] -endpoints_only] {
            dict set domain_of [get_full_name [get_cells -of_objects $sink]] [get_full_name $mux]
        }
    }
    set crossing_pins {}
    dict for {register domain} $domain_of {
        if {[llength [get_pins -quiet $register/D]] == 0} continue
        foreach start [get_fanin -to [get_pins $register/D] -startpoints_only] {
            set source [get_full_name [get_cells -of_objects $start]]
            if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $domain} {
                lappend crossing_pins [get_pins $register/CLK]
                break
            }
        }
    }
    return $crossing_pins
}
