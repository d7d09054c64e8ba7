# ==========================================================================
# backend_settings.tcl : clock tree, repair and routing settings of the top
# ==========================================================================

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# The Liberty fanout limit of 8 holds on clock nets too. The top's share
# of the skew is 0.35 ns, and the tree is bounded below it to leave room
# for routing.
set cts_cluster_size      8
set cts_buffer_distance   150

# dsp_clk runs on a trunk of its own from the root mux at the pin to taps
# above the gates, along the spine a few rows above them. The top's
# registers hang on branches below the taps, each bounded to a skew well
# inside the partition's spread and delayed to its middle.
set trunk_cell            sg13g2_buf_16
set tap_cell              sg13g2_buf_8
set branch_root_cell      sg13g2_buf_8
set branch_delay_cell     sg13g2_buf_2
set branch_max_skew       0.15
set trunk_rows            4
set trunk_layers          Metal4-Metal5

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# In shift the ports count from the mean arrival of every scan_clk
# register, the partitions' too, which the top sees only through their
# timing view. Flat timing put that mean up to 0.2 ns later at fast, which
# cuts into the outputs' hold, and routing moved single ports by 0.1 ns,
# so the top's ports keep wider hold margins in shift. From release 1.4 the
# partitions' later tree moved that mean further, and flat timing found
# scan_in[2] 8 ps short of hold at fast with the inputs' margin of 0.20 ns,
# which is now 0.30 ns.
set setup_margin          0.05

# From release 1.4 the executor's result mux lost 0.61 ns from global to
# detailed routes (u_cmd_exec.result[22], 0.378 ns at global route and
# -0.230 ns routed at slow), on spine wires driven by the smallest cells.
# Repair on global routes therefore aims 0.6 ns above.
set grt_setup_margin      0.6

# The global routes' estimate of those nets fell short of their extracted
# load by 1.3 to 1.8 times, mostly coupling along the spine's buses, and a
# buf_1 drove 1.23 mm to an out_sample register (328 fF at sign-off, 300
# allowed). Slew, load and setup are repaired on global routes with every
# layer's capacitance taken 1.6 times, and no wire longer than 800 um.
set wire_cap_factor       1.6
set max_wire_length       800

# Sign-off's parasitics took 0.03 ns of the top's hold after a repair to
# 0.05 ns (0.021 ns at fast in run top_signoff_pass), so repair aims 0.10
# ns above.
set hold_margin           0.10
set shift_output_margin   0.35
set shift_input_margin    0.30

# Registers fed from another clock domain in shift take the shift
# constraints' hold uncertainty and this margin while hold is repaired
# after the tree (cts_repair.tcl).
set shift_hold_uncertainty 0.05
set shift_crossing_margin  0.10

# In capture the functional crossings have a hold check between the trunk
# and the cfg_clk or ref_clk tree, with nothing common below scan_clk's
# split. Run clock_top_tree_1_5 measured up to 0.1 ns between the
# estimates and extraction of those trees at fast, so their registers
# start from that margin too.
set capture_hold_uncertainty 0.05
set capture_crossing_margin  0.10
set port_delay_cell       sg13g2_dlygate4sd3_1

# Bound on each reset tree behind its scan mux, from 8 ns in shift less the
# way from the rst_n pin to the muxes and a margin for routing.
set reset_tree_delay      6.0

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
set pin_diode             sg13g2_antennanp
set route_adjustments     {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.1 TopMetal1 0.15}
set slew_margin           15
set antenna_margin        10
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

