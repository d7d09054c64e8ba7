# ==========================================================================
# backend_settings.tcl : clock tree, repair and routing settings of the pair
# ==========================================================================

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------
set port_buffer           sg13g2_buf_2
set port_cell_patterns    {sg13g2_buf_* sg13g2_dlygate* sg13g2_sdfrbp*}

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# The Liberty fanout limit of 8 holds on clock nets too. The partition's
# share of the insertion budget is 2.3 ns and of the skew 0.35 ns.
#
# From release 1.4 each of the aligner's 27 entry gates drives 67 flops
# that stand bit-sliced across the aligner, so clusters of 60 um held two
# or three flops and every gate's subtree grew to 30 to 45 cells. Clusters
# of 150 um fill to eight. The skew bound stays at 0.20 ns: at 0.45 ns the
# tree was smaller, but the SRAMs' clock pins came 0.45 ns before the
# latest entries, and the flat skew of dsp_clk reached 0.845 ns against
# 0.7 ns (run pair_fit_1_4).
set cts_cluster_size      8
set cts_cluster_diameter  150
set cts_buffer_distance   150
set cts_max_skew          0.20

# Left to choose, the builder kept to buffers once the SRAMs' Metal5 straps
# were in (CTS-0934), and each trunk level took 0.11 ns against 0.06 ns for
# an inverter: 1.83 ns of insertion against 1.13 ns. Inverters and buffers
# are named, as in the tree that passed sign-off's clock checks.
set cts_buffers           {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
                           sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
set setup_margin          0.05

# Routing took up to 0.1 ns of hold from the SRAM data inputs at the fast
# corner (port_b_word to copy U's B_DIN missed by 0.7 ps at sign-off with a
# margin of 0.10), so repair aims 0.15 ns above.
set hold_margin           0.15

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
set port_diode            sg13g2_antennanp
set route_adjustments     {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin        10
set route_threads         8
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
