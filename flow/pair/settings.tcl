# ==========================================================================
# settings.tcl : floorplan and scan settings of the pair partition
# ==========================================================================

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# The width is set by the SRAMs (702.83 um) and a side channel beside each
# edge of copy C. The height follows from the utilization target.
set core_width          800.16
set core_margin         1.92
set target_utilization  0.53

# Growth from the synthesized netlist to the routed one: scan flops are
# counted exactly, clock tree, hold and timing repair as a share. The share
# is the one measured on the first routed pair (pair_route_first: 264,429
# um2 with scan before placement, 297,460 um2 routed), so that the routed
# partition lands on the 53% target.
set repair_growth       0.125

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
set copy_c_pattern      {*u_table_c*}
set copy_u_pattern      {*u_table_u*}
set copy_c_orient       R0
set copy_u_orient       MX
set canceller_band      90.0
set macro_halo          {3.84 3.78}

# Soft keep-out in the side channels beside copy C, which carry the
# signals between the main logic and the canceller.
set channel_density     30

# --------------------------------------------------------------------------
# Pins and layers
# --------------------------------------------------------------------------
set pin_edge            top
set pin_layers_h        Metal3
set pin_layers_v        {Metal2 Metal4}
set signal_layers       Metal2-Metal5
set clock_layers        Metal3-Metal5
set grid_layers         {Metal5 TopMetal1}

# --------------------------------------------------------------------------
# Placement and scan
# --------------------------------------------------------------------------
set place_density       0.62

# Each chain by the clocks of its flops, in scan_in and scan_out order.
# The pair has one clock.
set scan_chain_clocks   {pclk pclk pclk pclk}
set scan_first_chain    0
set scan_band           20.0
set sync_first_pattern  {}
