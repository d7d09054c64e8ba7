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
# Crossings in shift and capture
# --------------------------------------------------------------------------
# In both scan modes the paths between the three domains are timed on
# scan_clk. The dsp_clk registers hang behind the trunk's long wires and
# the other two domains behind their muxes alone, and the estimates here
# misjudge the two kinds of wire differently, by up to 0.1 ns at fast once
# routed. The registers that take data from another domain therefore get
# that much more hold uncertainty while hold is repaired in either mode.
if {$mode in {shift capture}} {
    source flow/top/crossing_registers.tcl
    set crossing_pins [crossing_clock_pins]
    puts "cts: [llength $crossing_pins] registers take data from another domain in $mode"
    set crossing_uncertainty [expr {$mode eq "shift" ? $shift_hold_uncertainty + $shift_crossing_margin
                                    : $capture_hold_uncertainty + $capture_crossing_margin}]
    set_clock_uncertainty -hold $crossing_uncertainty $crossing_pins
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
