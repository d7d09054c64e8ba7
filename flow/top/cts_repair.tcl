# ==========================================================================
# cts_repair.tcl : top timing repair on the built trees
# ==========================================================================

set checkpoint $::env(FLOW_IN)
source flow/setup.tcl
source flow/top/settings.tcl
source flow/top/backend_settings.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Constraints on the built tree
# --------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which the
# constraints find once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# Functional mode: setup at slow, hold at both corners. In a session of
# two corners the generated pair clocks take the slow latency to their
# gate at the fast corner too, so hold into the partitions is repaired
# with up to 0.5 ns more than sign-off, one corner at a time, asks for.
# Shift mode times the ports against the mean arrival of all three
# domains under scan_clk, and only its hold is repaired.
set mode [lindex [split [file tail $::env(FLOW_SDC)] .] 1]
if {$mode eq "func"} {
    source flow/top/reset_trees.tcl
    repair_design
    repair_timing -setup -setup_margin $setup_margin
}

# --------------------------------------------------------------------------
# Crossings in shift
# --------------------------------------------------------------------------
# In shift the paths between the three domains are timed on scan_clk. The
# dsp_clk registers hang behind the trunk's long wires and the other two
# domains behind their muxes alone, and the estimates here misjudge the
# two kinds of wire differently, by up to 0.1 ns at fast once routed. The
# registers that take data from another domain therefore get that much
# more hold uncertainty while hold is repaired in shift.
if {$mode eq "shift"} {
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
    puts "cts: [llength $crossing_pins] registers take data from another domain in shift"
    set_clock_uncertainty -hold [expr {$shift_hold_uncertainty + $shift_crossing_margin}] $crossing_pins
}
repair_timing -hold -hold_margin $hold_margin

# --------------------------------------------------------------------------
# Port hold in shift
# --------------------------------------------------------------------------
# A port short of its wider margin gets a delay cell on the net at its pin,
# in up to three rounds, because the partitions' flops move the mean
# arrival away from the top's own view of them and routing moves it more. The
# cells are kept from later repair, which in functional mode would take
# them out again.
if {$mode eq "shift"} {
    set block [ord::get_db_block]
    set ports [concat [all_outputs] [all_inputs -no_clocks]]
    set delay_cells {}
    for {set round 1} {$round <= 3} {incr round} {
        set short {}
        foreach port $ports {
            set name   [get_full_name $port]
            set margin [expr {[get_property $port direction] eq "output" ? $shift_output_margin : $shift_input_margin}]
            set slack  [get_property $port slack_min]
            if {$slack ne "" && $slack < $margin} {
                lappend short $name
            }
        }
        puts "cts: round $round, [llength $short] ports short of their hold margin in shift"
        if {![llength $short]} break
        foreach name $short {
            set net [[$block findBTerm $name] getNet]
            lappend delay_cells [insert_buffer -net [$net getName] -buffer_cell $port_delay_cell \
                                     -buffer_name shift_hold -net_name shift_hold]
        }
        estimate_parasitics -placement
    }
    foreach cell $delay_cells {
        set_dont_touch $cell
    }
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts [format "cts: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

write_db  $::env(FLOW_OUT)/cts.odb
write_def $::env(FLOW_OUT)/cts.def
