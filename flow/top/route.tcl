# ==========================================================================
# route.tcl : top detailed route, fill and routed checkpoint
# ==========================================================================

set checkpoint $::env(FLOW_IN)
set ::clock_tree_built 1
source flow/setup.tcl
source flow/top/settings.tcl
source flow/top/backend_settings.tcl

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
# Signals up to TopMetal1. TopMetal2 carries only the supply.
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides [file rootname $::env(FLOW_IN)].guide
detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -output_drc           $::env(FLOW_OUT)/route_drc.rpt \
    -verbose 1

# A net that detailed routing takes higher than its global route can
# break an antenna rule that the repair on global routes did not foresee.
# Its gates then get diodes, and the router finishes the nets changed.
if {[check_antennas] > 0} {
    repair_antennas $pin_diode -ratio_margin $antenna_margin
    detailed_route \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer    [lindex [split $signal_layers -] 1] \
        -output_drc           $::env(FLOW_OUT)/route_drc.rpt \
        -verbose 1
}

check_antennas -report_file $::env(FLOW_OUT)/antenna.rpt

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------
# Plain fill cells only, because decap cells placed here break Metal1
# spacing to the routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The checkpoint is written before any extraction, which drops the
# router's patches.
write_db  $::env(FLOW_OUT)/route.odb
write_def $::env(FLOW_OUT)/route.def
