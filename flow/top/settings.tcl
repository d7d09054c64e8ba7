# ==========================================================================
# settings.tcl : floorplan and scan settings of the top
# ==========================================================================

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# Four partitions in a row along the south, channels between them, and a
# spine along the north edge for the top's logic. The height follows the
# partition's abstract.
set pair_names          {u_pair_a u_pair_b u_pair_c u_pair_d}
set end_margin          50.0
set south_margin        40.0
set pair_channel        20.0
set spine_channel       20.0
set spine_height        180.0

# Port registers stand at the ends of the spine, beside their pins.
set west_registers      {rx_sample_q* rx_valid_q* tx_symbol_q*}
set east_registers      {dec_symbol_q* dec_valid_q* out_sample* out_valid*}
set end_region_width    240.0

# --------------------------------------------------------------------------
# Pins and layers
# --------------------------------------------------------------------------
set west_ports          {rx_sample* rx_valid tx_symbol*}
set east_ports          {dec_symbol* dec_valid out_sample* out_valid*}
set pin_order_file      flow/handoff/release_1_1/blw_top_pins.csv
set pin_layers_h        {Metal3 Metal5}
set pin_layers_v        {Metal2 Metal4}
set signal_layers       Metal2-TopMetal1
set clock_layers        Metal3-TopMetal1
set grid_layers         {Metal1 TopMetal1 TopMetal2}

# --------------------------------------------------------------------------
# Placement and scan
# --------------------------------------------------------------------------
set place_density       0.55

# Two chains on dsp_clk, one each on cfg_clk and ref_clk, on scan_in[3:0].
set scan_chain_clocks   {dsp_clk dsp_clk cfg_clk ref_clk}
set scan_first_chain    0
set scan_band           20.0
set sync_first_pattern  {*first_stage*}

# --------------------------------------------------------------------------
# Spare islands
# --------------------------------------------------------------------------
# A row of dsp_clk islands along the spine, placed so that one stands at the
# register banks and the executor, and one island at the logic of each
# other clock. Islands are added where the reach needs them. The row runs
# from edge to edge, because the port buffers are placed at the pins on the
# west and east edges after the islands.
set spare_extent_trim     {0.0 0.0 0.0 0.0}
set spare_extent_to_die    1
set spare_snap_to_logic   0
set spare_reset_from_port 0
set spare_reach           200.0
set spare_margin          18.0
set spare_row_slack       3.0
set spare_anchor_dsp      {u_reg_bank_* u_cmd_exec.*}
set spare_anchor_other    {cfg_clk cfg {u_cfg_decoder.*} ref_clk ref {u_power_ctrl.*}}
set spare_default_domain  dsp_clk
set spare_prefix          {dsp_clk dsp cfg_clk cfg ref_clk ref}
