# ==========================================================================
# settings.tcl : floorplan and scan settings of the top
# ==========================================================================

# --------------------------------------------------------------------------
# Arrangement
# --------------------------------------------------------------------------
# row : blw_top, the four partitions in a row along the south under a
#       spine on the north edge (the specification's floorplan);
# 2x2 : the derivative blw_top_2x2, the partitions in two columns of two
#       about a spine across the middle of the die.
# The flow passes it as FLOW_ARRANGEMENT; a script run by hand takes row.
set arrangement [expr {[info exists ::env(FLOW_ARRANGEMENT)] ? $::env(FLOW_ARRANGEMENT) : "row"}]
if {$arrangement ni {row 2x2}} { error "settings: arrangement $arrangement is neither row nor 2x2" }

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

# --------------------------------------------------------------------------
# Derivative: the partitions two by two
# --------------------------------------------------------------------------
# The second PHY's slot is at most 1,560 um wide and 3,110 um tall, with
# its equalizer to the west and its decoder to the east. Two columns of two
# partitions, 20 um apart, stand north and south of a spine across the
# middle of the die. The north row is mirrored about the x axis (MX), so
# that its pins face south onto the spine, and the south row is upright
# (R0); a 20 um channel lies between each row and the spine. The width is
# two partitions, the gap and two end margins of 30 um, on the site grid;
# the height is two partitions, two channels, the spine and a margin of
# 40 um at the north and south edges, 822 rows of 3.78 um (3,107.16 um),
# the most that the slot holds. The spine takes what is left, 333.6 um
# (see the plan's section on the derivative for its sizing from release
# 1.6's cell area by region).
if {$arrangement eq "2x2"} {
    set end_margin          30.0
    set south_margin        40.0
    set pair_channel        20.0
    set spine_channel       20.0
    set die_rows            822

    # Column (0 west, 1 east) and row (0 south R0, 1 north MX) of each
    # partition
    set pair_places         {u_pair_a {0 1} u_pair_b {1 1} u_pair_c {0 0} u_pair_d {1 0}}

    # Everything that arrives from the west is on the west edge: samples,
    # transmit symbols, configuration, stop and wake, clocks, resets and
    # scan. Decisions and restored samples are on the east edge. Each edge
    # lists its pins from north to south, as a bus and its bits from first
    # to last or a single port: the north pairs' data at the north, the
    # south pairs' at the south, and the shared ports between them. The
    # pins stand pin_pitch_tracks tracks apart on Metal3 and Metal5 in
    # turn, and each edge's column is centred on the spine's middle line at
    # middle_pin, dsp_clk on the west edge, with cfg_clk, ref_clk and
    # scan_clk beside it.
    set pin_order_file      flow/handoff/release_1_7/blw_top_2x2_pins.csv
    set pin_pitch_tracks    4
    set pins_west {
        {rx_sample 0 23} {tx_symbol 0 2} {rx_sample 24 47} {tx_symbol 3 5}
        {cfg_in_data 7 0} cfg_in_valid cfg_in_start cfg_in_end
        {cfg_out_data 7 0} cfg_out_valid cfg_out_start cfg_out_end cfg_rst_n
        {pwr_stop 3 0} pwr_lpi {pwr_awake 3 0} rx_valid rst_n
        cfg_clk ref_clk dsp_clk scan_clk scan_mode scan_en {scan_in 0 19} {scan_out 0 19}
        {rx_sample 48 71} {tx_symbol 6 8} {rx_sample 72 95} {tx_symbol 9 11}
    }
    set pins_east {
        {out_sample 0 23} {out_valid 0 0} {dec_symbol 0 2}
        {out_sample 24 47} {out_valid 1 1} {dec_symbol 3 5}
        dec_valid
        {out_sample 48 71} {out_valid 2 2} {dec_symbol 6 8}
        {out_sample 72 95} {out_valid 3 3} {dec_symbol 9 11}
    }
    set middle_pin_west     dsp_clk
    set middle_pin_east     dec_valid

    # The west port registers stand at the west end beside their pins, and
    # the east port registers at the east end, across the spine. A region
    # is a fence, whose rows take its own cells only, so each is as wide as
    # its registers' synthesized area needs at end_region_density, and
    # leaves a strip of end_region_gap along the edge for the port buffers
    # and the clock roots beside the pins. The configuration decoder and
    # bridge and the clock-stop and reset controller follow their pins in
    # the middle of the west edge, and each pair's local logic (its
    # register bank, clock gate and enable and awake registers) follows its
    # partition's pins into its column and its half of the spine, which the
    # placed density by region shows (scripts/spine_density.tcl). Fenced
    # beside their pins, the decoder and bridge crowded global routing at
    # the fence's corner (run top_2x2_place_first).
    set end_region_density  0.45
    set end_region_gap      15.0

    # Spare islands of each clock stand in rows over its own logic, as many
    # rows as need the fewest islands (flow/spares.tcl), which gives dsp_clk
    # one row in each half of the spine. The end islands fall in the port
    # register regions and join them.
    set spare_join_regions  1
}
