# ==========================================================================
# settings.tcl : floorplan and scan settings of the pair partition
# ==========================================================================

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# The width gives the top a die of 2:1 with four partitions in a row. The
# height was set in release 1.2 by the utilization target of 53.5% and
# stays release 1.3's: 349 rows, a partition of 726.24 x 1326.78 um.
set core_width          722.40
set core_rows           349
set core_margin         1.92

# Growth from the synthesized netlist to the routed one: scan flops are
# counted exactly, clock tree, hold and timing repair as a share, and the
# spare islands by their cells. The share is the one measured on the first
# routed pair with islands (pair_spares: 264,935 um2 with scan before
# placement, 309,658 um2 routed without the islands). At 53% the partition
# would be 969,000 um2 against its goal of 965,000, so it is sized for
# 53.5%, within the tolerance of one point.
set repair_growth       0.165

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
# Copy C stands along the west edge and copy U along the east, both from
# the south edge up, turned so that their pins face the logic between them.
set copy_c_pattern      {*u_table_c*}
set copy_u_pattern      {*u_table_u*}
set copy_c_orient       R90
set copy_u_orient       MXR90
set macro_halo          {3.84 3.78}

# --------------------------------------------------------------------------
# Pins and layers
# --------------------------------------------------------------------------
set pin_edge            top
set pin_order_file      flow/handoff/release_1_8/blw_pair_pins.csv
set pin_layers_h        Metal3
set pin_layers_v        {Metal2 Metal4}
set signal_layers       Metal2-Metal5
set clock_layers        Metal3-Metal5
set grid_layers         {Metal5 TopMetal1}

# --------------------------------------------------------------------------
# Placement and scan
# --------------------------------------------------------------------------
set place_density       0.70

# Each chain by the clocks of its flops, in scan_in and scan_out order.
# The pair has one clock.
set scan_chain_clocks   {pclk pclk pclk pclk}
set scan_first_chain    0
set scan_band           20.0
set sync_first_pattern  {}

# --------------------------------------------------------------------------
# Spare islands
# --------------------------------------------------------------------------
# A grid over the placed logic and one island beside each SRAM's pins.
# The grid leaves out the southern 3% of the cells, which stand at the
# SRAM pins between the two copies.
# Islands are added where a cell is farther than the reach less the margin
# from every island, and named x00 onwards. The area estimate allows for
# the islands planned, since the placement of the logic decides how many
# the reach needs: 28 in release 1.3 and 30 planned up to release 1.7.
# Release 1.8 plans 35, since the reach now also covers both L-shaped
# paths of every net, and release 1.9 plans 37 for the placement of its
# netlist.
set spare_grid            {4 5}
set spare_extent_trim     {0.0 0.0 0.03 0.0}
set spare_extent_to_die    0
set spare_snap_to_logic   1
set spare_reset_from_port 1
set spare_reach           200.0
set spare_margin          14.0
set spare_sram_gap        4.0
set spare_default_domain  pclk
set spare_prefix          {pclk x}
set spare_islands_planned 37
