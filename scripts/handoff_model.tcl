# ==========================================================================
# handoff_model.tcl : timing model against flat timing, one corner
# ==========================================================================

# Both steps read the same clocks, loads and derates, with every port delay
# at zero from the clock pin and no uncertainty, so that a port's setup and
# hold requirement and its clock-to-output come out of the timer as plain
# arcs.
set step    $::env(CHECK_STEP)
set corner  $::env(CHECK_CORNER)
set views   $::env(HANDOFF_VIEWS)
set out     $::env(CHECK_OUT)
set clocks  $out/model_clocks_$corner.tcl

set_thread_count $::env(CHECK_THREADS)

# Setup and hold of inputs as requirements at the clock pin, and the
# latest and earliest clock-to-output, each the worst over the port's paths.
proc port_arcs {port} {
    set found {}
    if {[get_property $port direction] eq "input"} {
        foreach side {max min} kind {setup hold} {
            foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1 \
                             -endpoint_path_count 1] {
                if {![$end is_check] || [$end is_path_delay] || [$end check_role] ne $kind} continue
                set value [expr {([$end target_clk_time] - [$end slack]) * 1e9}]
                if {![dict exists $found $kind] || $value > [dict get $found $kind]} {
                    dict set found $kind $value
                }
            }
        }
    } else {
        foreach side {max min} kind {clock_to_output_max clock_to_output_min} {
            foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 1 \
                             -endpoint_path_count 1] {
                if {![$end is_output_delay]} continue
                set value [expr {[$end data_arrival_time] * 1e9}]
                set later [expr {$side eq "max"}]
                if {![dict exists $found $kind] || ($later == ($value > [dict get $found $kind]))} {
                    dict set found $kind $value
                }
            }
        }
    }
    return $found
}

if {$step eq "flat"} {
    # ----------------------------------------------------------------------
    # Flat design with the model's constraints
    # ----------------------------------------------------------------------
    source flow/handoff/design.tcl

    # The constraints are read as the model was written from them. Port
    # delays are taken to zero and counted from the pin of the clock that
    # the generated clocks derive from, and uncertainty is left out.
    set ::blw_block_view   1
    set ::blw_scan_en_free 1
    set ::root_of     {}
    set ::root_port   {}
    set ::root_period {}
    set ::port_clocks {}
    set ::carried     {}

    rename create_clock           sdc_create_clock
    rename create_generated_clock sdc_create_generated_clock
    rename set_input_delay        sdc_set_input_delay
    rename set_output_delay       sdc_set_output_delay
    rename set_clock_uncertainty  sdc_set_clock_uncertainty
    rename set_load               sdc_set_load
    rename set_timing_derate      sdc_set_timing_derate

    proc create_clock {args} {
        set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
        dict set ::root_of $name $name
        dict set ::root_port $name [get_full_name [lindex $args end]]
        dict set ::root_period $name [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
        sdc_create_clock {*}$args
    }
    proc create_generated_clock {args} {
        set name   [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
        set source [get_full_name [lindex $args [expr {[lsearch -exact $args -source] + 1}]]]
        dict for {clock port} $::root_port {
            if {$port eq $source} { dict set ::root_of $name $clock }
        }
        sdc_create_generated_clock {*}$args
    }
    proc zero_port_delay {command args} {
        set kept {}
        set clock ""
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word eq "-reference_pin"} {
                incr index
            } elseif {$word eq "-clock"} {
                incr index
                set clock [dict get $::root_of [get_name [get_clocks [lindex $args $index]]]]
                lappend kept -clock $clock
            } elseif {[string is double -strict $word]} {
                lappend kept 0.0
            } else {
                lappend kept $word
            }
        }
        foreach port [get_ports [lindex $args end]] {
            dict lappend ::port_clocks [get_full_name $port] $clock
        }
        $command {*}$kept
    }
    proc set_input_delay  {args} { zero_port_delay sdc_set_input_delay  {*}$args }
    proc set_output_delay {args} { zero_port_delay sdc_set_output_delay {*}$args }
    proc set_clock_uncertainty {args} {}

    # Loads and derates reach the model step as they were set.
    proc set_load {args} {
        foreach port [get_ports [lindex $args end]] {
            lappend ::carried "set_load [lrange $args 0 end-1] \[get_ports [list [get_full_name $port]]\]"
        }
        sdc_set_load {*}$args
    }
    proc set_timing_derate {args} {
        lappend ::carried "set_timing_derate $args"
        sdc_set_timing_derate {*}$args
    }

    read_sdc $views/blw_top.func.sdc

    # The clocks and the ports' clocks are handed to the model step.
    set file [open $clocks w]
    dict for {clock port} $::root_port {
        puts $file "create_clock -name $clock -period [dict get $::root_period $clock]\
                    \[get_ports [list $port]\]"
    }
    puts $file [join $::carried "\n"]
    dict for {port list} $::port_clocks {
        set direction [get_property [get_ports $port] direction]
        set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
        foreach clock [lsort -unique $list] {
            puts $file "$command 0.0 -clock $clock -add_delay \[get_ports [list $port]\]"
        }
    }
    close $file
} elseif {$step eq "model"} {
    # ----------------------------------------------------------------------
    # The model in a wrapper of the top's ports
    # ----------------------------------------------------------------------
    if {![file exists $clocks]} {
        error "handoff model: $clocks is missing; run the flat step first"
    }
    set input [open $views/blw_top.v]
    set header {}
    set ports {}
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*wire\s} $line]} break
        lappend header $line
        if {[regexp {^\s*(input|output|inout)\s+(\[[^]]+\]\s*)?(\w+)\s*;} $line -> kind range name]} {
            lappend ports $name
        }
    }
    close $input
    if {[llength $ports] == 0} {
        error "handoff model: no port declared in $views/blw_top.v"
    }
    set wrapper $out/blw_top_model_$corner.v
    set file [open $wrapper w]
    puts $file [regsub {module blw_top\s*\(} [join $header "\n"] "module blw_top_model ("]
    puts $file " blw_top u_model ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
    puts $file "endmodule"
    close $file

    read_liberty $::env(CHECK_MODEL_LIB)
    read_verilog $wrapper
    link_design blw_top_model
    source $clocks

    # The model's arcs count from its clock pins with the tree inside. An
    # ideal clock would take the tree's insertion off them again.
    set_propagated_clock [all_clocks]
} else {
    error "handoff model: CHECK_STEP is $step, not flat or model"
}

# --------------------------------------------------------------------------
# Arcs of every port
# --------------------------------------------------------------------------
set table [open $out/model_${step}_$corner.tsv w]
foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
    dict for {kind value} [port_arcs [get_ports $port]] {
        puts $table [format "%s\t%s\t%.4f" $port $kind $value]
    }
}
close $table
puts "handoff model: $step arcs at $corner in $out/model_${step}_$corner.tsv"
