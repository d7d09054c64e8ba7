# ==========================================================================
# place.tcl : pair repair and detailed placement
# ==========================================================================

set checkpoint $::env(FLOW_IN)
source flow/setup.tcl
source flow/pair/settings.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Electrical repair
# --------------------------------------------------------------------------
# Buffers trees for fan-out, slew and load, scan_en and the pair reset
# among them.
repair_design

# --------------------------------------------------------------------------
# Legal placement
# --------------------------------------------------------------------------
detailed_placement
improve_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Setup repair
# --------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Spares stay where they were legalized, so that later repairs and the
# tree's legalization never push an island out of its reach.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

write_db  $::env(FLOW_OUT)/place.odb
write_def $::env(FLOW_OUT)/place.def
