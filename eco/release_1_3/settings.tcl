# ==========================================================================
# settings.tcl : objects, layers and limits of the release 1.3 ECO
# ==========================================================================

# --------------------------------------------------------------------------
# Edit
# --------------------------------------------------------------------------
# The flag register goes by the name of its output, and the spares by the
# island names of the spare stage. Spare gates come from the ref_clk island
# nearest the register, of kinds that it holds twice.
set eco_register      u_power_ctrl.clock_lost
set eco_mode_port     scan_mode
set eco_island_prefix ref
set eco_reach         200.0
set eco_nets          {eco_clock_lost_gate eco_clock_lost_d}

# --------------------------------------------------------------------------
# Layers
# --------------------------------------------------------------------------
# Only these layers may change. Every net whose pins change must lie
# within them as released, since it is routed again whole, and the route
# keeps to them.
set eco_layers        {Metal1 Via1 Metal2 Via2 Metal3}
set eco_route_bottom  Metal2
set eco_route_top     Metal3
