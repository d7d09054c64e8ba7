# ==========================================================================
# grt_hold.tcl : top hold repair in capture on global routes
# ==========================================================================

set checkpoint $::env(FLOW_IN)
set ::clock_tree_built 1
source flow/setup.tcl
source flow/top/settings.tcl
source flow/top/backend_settings.tcl

set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Global routes of the repaired top
# --------------------------------------------------------------------------
# Routed again from the checkpoint, because routes rebuilt from its guides
# overflow where the incremental router then cannot mend them.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(FLOW_OUT)/congestion_capture.rpt -verbose
estimate_parasitics -global_routing
puts [format "grt: capture setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# --------------------------------------------------------------------------
# Hold in capture
# --------------------------------------------------------------------------
# The tree stage repairs capture on placement estimates, which put the
# crossings into dsp_clk up to 0.1 ns above their extracted slack at fast
# (run capture_margin_1_6). The global routes come within 0.02 ns of it,
# so the crossings are repaired again here with the same margin.
source flow/top/crossing_registers.tcl
set crossing_pins [crossing_clock_pins]
puts "grt: [llength $crossing_pins] registers take data from another domain in capture"
set_clock_uncertainty -hold [expr {$capture_hold_uncertainty + $capture_crossing_margin}] $crossing_pins

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT)/congestion_capture_repair.rpt
check_placement -verbose

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------
repair_antennas $pin_diode -ratio_margin $antenna_margin
check_antennas -report_file $::env(FLOW_OUT)/antenna_capture.rpt

estimate_parasitics -global_routing
puts [format "grt: capture repaired setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

write_db     $::env(FLOW_OUT)/grt.odb
write_def    $::env(FLOW_OUT)/grt.def
write_guides $::env(FLOW_OUT)/grt.guide
