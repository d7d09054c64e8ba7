# ==========================================================================
# global.tcl : top global placement in the spine
# ==========================================================================

set checkpoint $::env(FLOW_IN)
source flow/setup.tcl
source flow/top/settings.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

write_db  $::env(FLOW_OUT)/global.odb
write_def $::env(FLOW_OUT)/global.def
