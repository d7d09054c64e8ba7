# ==========================================================================
# route.tcl : pair detailed route, fill and routed checkpoint
# ==========================================================================

set checkpoint $::env(FLOW_IN)
set ::clock_tree_built 1
source flow/setup.tcl
source flow/pair/settings.tcl
source flow/pair/backend_settings.tcl

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
# The thread count is pinned, because the route depends on it and the
# machine is shared.
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -output_drc           $::env(FLOW_OUT)/route_drc.rpt \
    -verbose 1
check_antennas -report_file $::env(FLOW_OUT)/antenna.rpt

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------
# Plain fill cells only: decap cells placed here break Metal1 spacing to
# the routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db  $::env(FLOW_OUT)/route.odb
write_def $::env(FLOW_OUT)/route.def
