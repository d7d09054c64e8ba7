# ==========================================================================
# global.tcl : pair global placement
# ==========================================================================

set checkpoint $::env(FLOW_IN)
source flow/setup.tcl
source flow/pair/settings.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# Placement is weighted by timing but leaves the netlist alone. Its own
# buffering put about 2,200 buffers into the partition before legal places
# existed, buffered the SRAMs' tie nets (leaving unloaded inverters once
# repair gave each pin its own tie), and moved the routed cell area by up
# to 3,000 um2 between builds that differed in a few cells. The repair of
# the placement stage buffers from legal places instead (run pair_fit_1_8).
global_placement -timing_driven -routability_driven -density $place_density \
    -keep_resize_below_overflow 0

write_db  $::env(FLOW_OUT)/global.odb
write_def $::env(FLOW_OUT)/global.def
