// ===========================================================================
// blw_top.sv : four compensator pairs with configuration and clock control
// ===========================================================================

module blw_top
  import blw_cfg_pkg::*;
(
  input  logic        dsp_clk,
  input  logic        cfg_clk,
  input  logic        ref_clk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  // West edge
  input  logic [95:0] rx_sample,
  input  logic        rx_valid,
  input  logic [11:0] tx_symbol,

  // East edge
  input  logic [11:0] dec_symbol,
  input  logic        dec_valid,
  output logic [95:0] out_sample,
  output logic [3:0]  out_valid,

  // Configuration
  input  logic [7:0]  cfg_in_data,
  input  logic        cfg_in_valid,
  input  logic        cfg_in_start,
  input  logic        cfg_in_end,
  output logic [7:0]  cfg_out_data,
  output logic        cfg_out_valid,
  output logic        cfg_out_start,
  output logic        cfg_out_end,

  // Stop and wake
  input  logic [3:0]  pwr_stop,
  input  logic        pwr_lpi,
  output logic [3:0]  pwr_awake,

  // Scan, chains stitched after placement
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  // Clocks and resets
  logic              dsp_clk_root;
  logic              cfg_clk_root;
  logic              ref_clk_root;
  logic              dsp_sync_rst_n;
  logic              dsp_rst_n;
  logic              bridge_sync_rst_n;
  logic              bridge_rst_n;
  logic              decoder_async_rst_n;
  logic              decoder_sync_rst_n;
  /* verilator lint_off SYNCASYNCNET */
  logic              decoder_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic              ref_sync_rst_n;
  logic              ref_rst_n;
  logic              relock_rst_n;
  logic              clock_toggle;
  logic              clock_lost;

  // Spine registers
  logic [95:0]       rx_sample_q;
  logic              rx_valid_q;
  logic [11:0]       tx_symbol_q;
  logic [11:0]       dec_symbol_q;
  logic              dec_valid_q;

  // Configuration path
  logic              capture_valid;
  command_t          capture_command;
  logic              push_done;
  logic              push_refused;
  logic              push_last;
  logic [3:0]        push_tag;
  logic              queue_empty;
  command_t          queue_head;
  logic              queue_pop;
  logic              response_toggle;
  logic [3:0]        response_tag;
  logic              response_busy;
  logic [31:0]       response_data;
  logic              response_taken;
  logic              captured_valid;
  logic [3:0]        captured_tag;
  logic              captured_busy;
  logic [31:0]       captured_data;

  // Register banks
  logic [3:0]        bank_write;
  logic [5:0]        bank_address;
  logic [31:0]       bank_write_data;
  logic [3:0][31:0]  bank_read_data;

  // Per pair
  logic [3:0]        pair_clk;
  logic [3:0]        pair_rst_n;
  logic [3:0]        pair_running;
  logic [3:0]        soft_reset;
  logic [3:0]        stop_request;
  logic [3:0]        stop_synced;
  logic [3:0]        gate_enable;
  logic [3:0]        decision_enable;
  logic [3:0]        output_enable;
  logic [3:0]        pair_awake;
  logic [3:0]        table_in_flight;
  logic [3:0][23:0]  pair_out_sample;
  logic [3:0]        pair_out_valid;
  logic [3:0]        pair_dec_valid;
  logic [3:0]        reg_tbl_adapt;
  logic [3:0]        reg_gain_adapt;
  logic [3:0][3:0]   reg_leak;
  logic [3:0][3:0]   reg_tbl_mu;
  logic [3:0][4:0]   reg_gain_mu;
  logic [3:0][3:0]   reg_mon_window;
  logic [3:0][59:0]  reg_level_p0;
  logic [3:0][59:0]  reg_level_p1;
  logic [3:0]        tbl_req;
  logic              tbl_write;
  logic [7:0]        tbl_addr;
  logic [31:0]       tbl_wdata;
  logic [3:0]        tbl_ack;
  logic [3:0]        tbl_busy;
  logic [3:0][31:0]  tbl_rdata;
  logic [3:0][25:0]  sts_err_power;
  logic [3:0][15:0]  sts_gain;
  logic [3:0][15:0]  sts_baseline;
  logic [3:0]        sts_clearing;
  logic [3:0]        sts_idle;
  logic [3:0]        mbist_ready;
  logic [3:0]        reg_mbist_start;
  logic [3:0]        sts_mbist_running;
  logic [3:0]        sts_mbist_done;
  logic [3:0][1:0]   sts_mbist_fail;
  logic [3:0][7:0]   sts_mbist_address;
  logic [3:0]        sts_mbist_background;
  logic [3:0][2:0]   sts_mbist_element;

  // ===========================================================================
  // Clock roots
  // ===========================================================================

  blw_clock_mux u_dsp_clock_mux (
    .scan_mode      (scan_mode),
    .functional_clk (dsp_clk),
    .scan_clk       (scan_clk),
    .clk            (dsp_clk_root)
  );

  blw_clock_mux u_cfg_clock_mux (
    .scan_mode      (scan_mode),
    .functional_clk (cfg_clk),
    .scan_clk       (scan_clk),
    .clk            (cfg_clk_root)
  );

  blw_clock_mux u_ref_clock_mux (
    .scan_mode      (scan_mode),
    .functional_clk (ref_clk),
    .scan_clk       (scan_clk),
    .clk            (ref_clk_root)
  );

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Crossing, reset: rst_n into the register bank and FIFO read side
  blw_reset_sync u_dsp_reset_sync (
    .clk        (dsp_clk_root),
    .rst_n      (rst_n),
    .sync_rst_n (dsp_sync_rst_n)
  );

  blw_reset_mux u_dsp_reset_mux (
    .scan_mode        (scan_mode),
    .functional_rst_n (dsp_sync_rst_n),
    .pin_rst_n        (rst_n),
    .rst_n            (dsp_rst_n)
  );

  // Crossing, reset: rst_n into the FIFO write side, tag and response capture
  blw_reset_sync u_bridge_reset_sync (
    .clk        (cfg_clk_root),
    .rst_n      (rst_n),
    .sync_rst_n (bridge_sync_rst_n)
  );

  blw_reset_mux u_bridge_reset_mux (
    .scan_mode        (scan_mode),
    .functional_rst_n (bridge_sync_rst_n),
    .pin_rst_n        (rst_n),
    .rst_n            (bridge_rst_n)
  );

  // Crossing, reset: rst_n and cfg_rst_n into the decoder
  assign decoder_async_rst_n = rst_n && cfg_rst_n;

  blw_reset_sync u_decoder_reset_sync (
    .clk        (cfg_clk_root),
    .rst_n      (decoder_async_rst_n),
    .sync_rst_n (decoder_sync_rst_n)
  );

  blw_reset_mux u_decoder_reset_mux (
    .scan_mode        (scan_mode),
    .functional_rst_n (decoder_sync_rst_n),
    .pin_rst_n        (rst_n),
    .rst_n            (decoder_rst_n)
  );

  // Crossing, reset: rst_n into the reference domain
  blw_reset_sync u_ref_reset_sync (
    .clk        (ref_clk_root),
    .rst_n      (rst_n),
    .sync_rst_n (ref_sync_rst_n)
  );

  blw_reset_mux u_ref_reset_mux (
    .scan_mode        (scan_mode),
    .functional_rst_n (ref_sync_rst_n),
    .pin_rst_n        (rst_n),
    .rst_n            (ref_rst_n)
  );

  // Pair resets and relock
  blw_pair_reset u_pair_reset (
    .clk          (dsp_clk_root),
    .rst_n        (dsp_rst_n),
    .pin_rst_n    (rst_n),
    .scan_mode    (scan_mode),
    .clock_lost   (clock_lost),
    .soft_reset   (soft_reset),
    .clock_toggle (clock_toggle),
    .relock_rst_n (relock_rst_n),
    .pair_running (pair_running),
    .pair_rst_n   (pair_rst_n)
  );

  // ===========================================================================
  // Reference domain
  // ===========================================================================

  blw_power_ctrl u_power_ctrl (
    .clk          (ref_clk_root),
    .rst_n        (ref_rst_n),
    .scan_mode    (scan_mode),
    .pwr_stop     (pwr_stop),
    .pwr_lpi      (pwr_lpi),
    .pwr_awake    (pwr_awake),
    .clock_toggle (clock_toggle),
    .pair_awake   (pair_awake),
    .stop_request (stop_request),
    .clock_lost   (clock_lost)
  );

  // ===========================================================================
  // Configuration
  // ===========================================================================

  blw_cfg_decoder u_cfg_decoder (
    .clk             (cfg_clk_root),
    .rst_n           (decoder_rst_n),
    .bridge_rst_n    (bridge_rst_n),
    .cfg_in_data     (cfg_in_data),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_start    (cfg_in_start),
    .cfg_in_end      (cfg_in_end),
    .cfg_out_data    (cfg_out_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_start   (cfg_out_start),
    .cfg_out_end     (cfg_out_end),
    .capture_valid   (capture_valid),
    .capture_command (capture_command),
    .push_done       (push_done),
    .push_refused    (push_refused),
    .push_last       (push_last),
    .push_tag        (push_tag),
    .response_valid  (captured_valid),
    .response_tag    (captured_tag),
    .response_busy   (captured_busy),
    .response_data   (captured_data)
  );

  blw_cmd_fifo u_cmd_fifo (
    .write_clk       (cfg_clk_root),
    .write_rst_n     (bridge_rst_n),
    .decoder_rst_n   (decoder_rst_n),
    .clock_lost      (clock_lost),
    .capture_valid   (capture_valid),
    .capture_command (capture_command),
    .push_done       (push_done),
    .push_refused    (push_refused),
    .push_last       (push_last),
    .push_tag        (push_tag),
    .read_clk        (dsp_clk_root),
    .read_rst_n      (dsp_rst_n),
    .pop             (queue_pop),
    .empty           (queue_empty),
    .head            (queue_head)
  );

  blw_cmd_exec u_cmd_exec (
    .clk             (dsp_clk_root),
    .rst_n           (dsp_rst_n),
    .queue_empty     (queue_empty),
    .queue_head      (queue_head),
    .queue_pop       (queue_pop),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data),
    .gate_open       (gate_enable),
    .stop_request    (stop_synced),
    .pair_running    (pair_running),
    .mbist_ready     (mbist_ready),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_ack         (tbl_ack),
    .tbl_busy        (tbl_busy),
    .tbl_rdata       (tbl_rdata),
    .table_in_flight (table_in_flight),
    .response_toggle (response_toggle),
    .response_tag    (response_tag),
    .response_busy   (response_busy),
    .response_data   (response_data),
    .response_taken  (response_taken)
  );

  blw_response_capture u_response_capture (
    .clk             (cfg_clk_root),
    .rst_n           (bridge_rst_n),
    .response_toggle (response_toggle),
    .response_tag    (response_tag),
    .response_busy   (response_busy),
    .response_data   (response_data),
    .response_taken  (response_taken),
    .captured_valid  (captured_valid),
    .captured_tag    (captured_tag),
    .captured_busy   (captured_busy),
    .captured_data   (captured_data)
  );

  // ===========================================================================
  // Register banks and gate control of each pair
  // ===========================================================================

  // Pair a
  blw_reg_bank u_reg_bank_a (
    .clk                  (dsp_clk_root),
    .rst_n                (dsp_rst_n),
    .write_enable         (bank_write[0]),
    .address              (bank_address),
    .write_data           (bank_write_data),
    .read_data            (bank_read_data[0]),
    .pair_in_reset        (!pair_running[0]),
    .gate_open            (gate_enable[0]),
    .sts_err_power        (sts_err_power[0]),
    .sts_gain             (sts_gain[0]),
    .sts_baseline         (sts_baseline[0]),
    .sts_clearing         (sts_clearing[0]),
    .sts_idle             (sts_idle[0]),
    .sts_mbist_running    (sts_mbist_running[0]),
    .sts_mbist_done       (sts_mbist_done[0]),
    .sts_mbist_fail       (sts_mbist_fail[0]),
    .sts_mbist_address    (sts_mbist_address[0]),
    .sts_mbist_background (sts_mbist_background[0]),
    .sts_mbist_element    (sts_mbist_element[0]),
    .soft_reset           (soft_reset[0]),
    .reg_tbl_adapt        (reg_tbl_adapt[0]),
    .reg_gain_adapt       (reg_gain_adapt[0]),
    .reg_leak             (reg_leak[0]),
    .reg_tbl_mu           (reg_tbl_mu[0]),
    .reg_gain_mu          (reg_gain_mu[0]),
    .reg_mon_window       (reg_mon_window[0]),
    .reg_level_p0         (reg_level_p0[0]),
    .reg_level_p1         (reg_level_p1[0]),
    .mbist_ready          (mbist_ready[0]),
    .reg_mbist_start      (reg_mbist_start[0])
  );

  blw_pair_gate u_pair_gate_a (
    .clk             (dsp_clk_root),
    .rst_n           (dsp_rst_n),
    .relock_rst_n    (relock_rst_n),
    .stop_request    (stop_request[0]),
    .table_in_flight (table_in_flight[0]),
    .pair_running    (pair_running[0]),
    .stop_synced     (stop_synced[0]),
    .gate_enable     (gate_enable[0]),
    .decision_enable (decision_enable[0]),
    .output_enable   (output_enable[0]),
    .awake           (pair_awake[0])
  );

  // Pair b
  blw_reg_bank u_reg_bank_b (
    .clk                  (dsp_clk_root),
    .rst_n                (dsp_rst_n),
    .write_enable         (bank_write[1]),
    .address              (bank_address),
    .write_data           (bank_write_data),
    .read_data            (bank_read_data[1]),
    .pair_in_reset        (!pair_running[1]),
    .gate_open            (gate_enable[1]),
    .sts_err_power        (sts_err_power[1]),
    .sts_gain             (sts_gain[1]),
    .sts_baseline         (sts_baseline[1]),
    .sts_clearing         (sts_clearing[1]),
    .sts_idle             (sts_idle[1]),
    .sts_mbist_running    (sts_mbist_running[1]),
    .sts_mbist_done       (sts_mbist_done[1]),
    .sts_mbist_fail       (sts_mbist_fail[1]),
    .sts_mbist_address    (sts_mbist_address[1]),
    .sts_mbist_background (sts_mbist_background[1]),
    .sts_mbist_element    (sts_mbist_element[1]),
    .soft_reset           (soft_reset[1]),
    .reg_tbl_adapt        (reg_tbl_adapt[1]),
    .reg_gain_adapt       (reg_gain_adapt[1]),
    .reg_leak             (reg_leak[1]),
    .reg_tbl_mu           (reg_tbl_mu[1]),
    .reg_gain_mu          (reg_gain_mu[1]),
    .reg_mon_window       (reg_mon_window[1]),
    .reg_level_p0         (reg_level_p0[1]),
    .reg_level_p1         (reg_level_p1[1]),
    .mbist_ready          (mbist_ready[1]),
    .reg_mbist_start      (reg_mbist_start[1])
  );

  blw_pair_gate u_pair_gate_b (
    .clk             (dsp_clk_root),
    .rst_n           (dsp_rst_n),
    .relock_rst_n    (relock_rst_n),
    .stop_request    (stop_request[1]),
    .table_in_flight (table_in_flight[1]),
    .pair_running    (pair_running[1]),
    .stop_synced     (stop_synced[1]),
    .gate_enable     (gate_enable[1]),
    .decision_enable (decision_enable[1]),
    .output_enable   (output_enable[1]),
    .awake           (pair_awake[1])
  );

  // Pair c
  blw_reg_bank u_reg_bank_c (
    .clk                  (dsp_clk_root),
    .rst_n                (dsp_rst_n),
    .write_enable         (bank_write[2]),
    .address              (bank_address),
    .write_data           (bank_write_data),
    .read_data            (bank_read_data[2]),
    .pair_in_reset        (!pair_running[2]),
    .gate_open            (gate_enable[2]),
    .sts_err_power        (sts_err_power[2]),
    .sts_gain             (sts_gain[2]),
    .sts_baseline         (sts_baseline[2]),
    .sts_clearing         (sts_clearing[2]),
    .sts_idle             (sts_idle[2]),
    .sts_mbist_running    (sts_mbist_running[2]),
    .sts_mbist_done       (sts_mbist_done[2]),
    .sts_mbist_fail       (sts_mbist_fail[2]),
    .sts_mbist_address    (sts_mbist_address[2]),
    .sts_mbist_background (sts_mbist_background[2]),
    .sts_mbist_element    (sts_mbist_element[2]),
    .soft_reset           (soft_reset[2]),
    .reg_tbl_adapt        (reg_tbl_adapt[2]),
    .reg_gain_adapt       (reg_gain_adapt[2]),
    .reg_leak             (reg_leak[2]),
    .reg_tbl_mu           (reg_tbl_mu[2]),
    .reg_gain_mu          (reg_gain_mu[2]),
    .reg_mon_window       (reg_mon_window[2]),
    .reg_level_p0         (reg_level_p0[2]),
    .reg_level_p1         (reg_level_p1[2]),
    .mbist_ready          (mbist_ready[2]),
    .reg_mbist_start      (reg_mbist_start[2])
  );

  blw_pair_gate u_pair_gate_c (
    .clk             (dsp_clk_root),
    .rst_n           (dsp_rst_n),
    .relock_rst_n    (relock_rst_n),
    .stop_request    (stop_request[2]),
    .table_in_flight (table_in_flight[2]),
    .pair_running    (pair_running[2]),
    .stop_synced     (stop_synced[2]),
    .gate_enable     (gate_enable[2]),
    .decision_enable (decision_enable[2]),
    .output_enable   (output_enable[2]),
    .awake           (pair_awake[2])
  );

  // Pair d
  blw_reg_bank u_reg_bank_d (
    .clk                  (dsp_clk_root),
    .rst_n                (dsp_rst_n),
    .write_enable         (bank_write[3]),
    .address              (bank_address),
    .write_data           (bank_write_data),
    .read_data            (bank_read_data[3]),
    .pair_in_reset        (!pair_running[3]),
    .gate_open            (gate_enable[3]),
    .sts_err_power        (sts_err_power[3]),
    .sts_gain             (sts_gain[3]),
    .sts_baseline         (sts_baseline[3]),
    .sts_clearing         (sts_clearing[3]),
    .sts_idle             (sts_idle[3]),
    .sts_mbist_running    (sts_mbist_running[3]),
    .sts_mbist_done       (sts_mbist_done[3]),
    .sts_mbist_fail       (sts_mbist_fail[3]),
    .sts_mbist_address    (sts_mbist_address[3]),
    .sts_mbist_background (sts_mbist_background[3]),
    .sts_mbist_element    (sts_mbist_element[3]),
    .soft_reset           (soft_reset[3]),
    .reg_tbl_adapt        (reg_tbl_adapt[3]),
    .reg_gain_adapt       (reg_gain_adapt[3]),
    .reg_leak             (reg_leak[3]),
    .reg_tbl_mu           (reg_tbl_mu[3]),
    .reg_gain_mu          (reg_gain_mu[3]),
    .reg_mon_window       (reg_mon_window[3]),
    .reg_level_p0         (reg_level_p0[3]),
    .reg_level_p1         (reg_level_p1[3]),
    .mbist_ready          (mbist_ready[3]),
    .reg_mbist_start      (reg_mbist_start[3])
  );

  blw_pair_gate u_pair_gate_d (
    .clk             (dsp_clk_root),
    .rst_n           (dsp_rst_n),
    .relock_rst_n    (relock_rst_n),
    .stop_request    (stop_request[3]),
    .table_in_flight (table_in_flight[3]),
    .pair_running    (pair_running[3]),
    .stop_synced     (stop_synced[3]),
    .gate_enable     (gate_enable[3]),
    .decision_enable (decision_enable[3]),
    .output_enable   (output_enable[3]),
    .awake           (pair_awake[3])
  );

  // Decisions held off after a wake
  assign pair_dec_valid = {4{dec_valid_q}} & decision_enable;

  // ===========================================================================
  // Spine registers
  // ===========================================================================

  // West inputs
  always_ff @(posedge dsp_clk_root or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      rx_sample_q <= 96'd0;
      rx_valid_q  <= 1'b0;
      tx_symbol_q <= 12'd0;
    end else begin
      rx_sample_q <= rx_sample;
      rx_valid_q  <= rx_valid;
      tx_symbol_q <= tx_symbol;
    end
  end

  // East inputs
  always_ff @(posedge dsp_clk_root or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      dec_symbol_q <= 12'd0;
      dec_valid_q  <= 1'b0;
    end else begin
      dec_symbol_q <= dec_symbol;
      dec_valid_q  <= dec_valid;
    end
  end

  // East outputs. Samples held in a stopped pipeline are never marked valid.
  always_ff @(posedge dsp_clk_root or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      out_sample <= 96'd0;
      out_valid  <= 4'd0;
    end else begin
      out_sample <= pair_out_sample;
      out_valid  <= pair_out_valid & output_enable;
    end
  end

  // ===========================================================================
  // Pairs, west to east
  // ===========================================================================

  assign scan_out[3:0] = 4'd0;

  // Pair a
  blw_clock_gate u_clock_gate_a (
    .clk         (dsp_clk_root),
    .enable      (gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (pair_clk[0])
  );

  blw_pair u_pair_a (
    .pclk                 (pair_clk[0]),
    .rst_n                (pair_rst_n[0]),
    .in_sample            (rx_sample_q[23:0]),
    .in_valid             (rx_valid_q),
    .in_tx                (tx_symbol_q[2:0]),
    .in_dec               (dec_symbol_q[2:0]),
    .in_dec_valid         (pair_dec_valid[0]),
    .out_sample           (pair_out_sample[0]),
    .out_valid            (pair_out_valid[0]),
    .reg_tbl_adapt        (reg_tbl_adapt[0]),
    .reg_gain_adapt       (reg_gain_adapt[0]),
    .reg_leak             (reg_leak[0]),
    .reg_tbl_mu           (reg_tbl_mu[0]),
    .reg_gain_mu          (reg_gain_mu[0]),
    .reg_mon_window       (reg_mon_window[0]),
    .reg_level_p0         (reg_level_p0[0]),
    .reg_level_p1         (reg_level_p1[0]),
    .tbl_req              (tbl_req[0]),
    .tbl_write            (tbl_write),
    .tbl_addr             (tbl_addr),
    .tbl_wdata            (tbl_wdata),
    .tbl_ack              (tbl_ack[0]),
    .tbl_busy             (tbl_busy[0]),
    .tbl_rdata            (tbl_rdata[0]),
    .sts_err_power        (sts_err_power[0]),
    .sts_gain             (sts_gain[0]),
    .sts_baseline         (sts_baseline[0]),
    .sts_clearing         (sts_clearing[0]),
    .sts_idle             (sts_idle[0]),
    .reg_mbist_start      (reg_mbist_start[0]),
    .sts_mbist_running    (sts_mbist_running[0]),
    .sts_mbist_done       (sts_mbist_done[0]),
    .sts_mbist_fail       (sts_mbist_fail[0]),
    .sts_mbist_address    (sts_mbist_address[0]),
    .sts_mbist_background (sts_mbist_background[0]),
    .sts_mbist_element    (sts_mbist_element[0]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[7:4]),
    .scan_out             (scan_out[7:4])
  );

  // Pair b
  blw_clock_gate u_clock_gate_b (
    .clk         (dsp_clk_root),
    .enable      (gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (pair_clk[1])
  );

  blw_pair u_pair_b (
    .pclk                 (pair_clk[1]),
    .rst_n                (pair_rst_n[1]),
    .in_sample            (rx_sample_q[47:24]),
    .in_valid             (rx_valid_q),
    .in_tx                (tx_symbol_q[5:3]),
    .in_dec               (dec_symbol_q[5:3]),
    .in_dec_valid         (pair_dec_valid[1]),
    .out_sample           (pair_out_sample[1]),
    .out_valid            (pair_out_valid[1]),
    .reg_tbl_adapt        (reg_tbl_adapt[1]),
    .reg_gain_adapt       (reg_gain_adapt[1]),
    .reg_leak             (reg_leak[1]),
    .reg_tbl_mu           (reg_tbl_mu[1]),
    .reg_gain_mu          (reg_gain_mu[1]),
    .reg_mon_window       (reg_mon_window[1]),
    .reg_level_p0         (reg_level_p0[1]),
    .reg_level_p1         (reg_level_p1[1]),
    .tbl_req              (tbl_req[1]),
    .tbl_write            (tbl_write),
    .tbl_addr             (tbl_addr),
    .tbl_wdata            (tbl_wdata),
    .tbl_ack              (tbl_ack[1]),
    .tbl_busy             (tbl_busy[1]),
    .tbl_rdata            (tbl_rdata[1]),
    .sts_err_power        (sts_err_power[1]),
    .sts_gain             (sts_gain[1]),
    .sts_baseline         (sts_baseline[1]),
    .sts_clearing         (sts_clearing[1]),
    .sts_idle             (sts_idle[1]),
    .reg_mbist_start      (reg_mbist_start[1]),
    .sts_mbist_running    (sts_mbist_running[1]),
    .sts_mbist_done       (sts_mbist_done[1]),
    .sts_mbist_fail       (sts_mbist_fail[1]),
    .sts_mbist_address    (sts_mbist_address[1]),
    .sts_mbist_background (sts_mbist_background[1]),
    .sts_mbist_element    (sts_mbist_element[1]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[11:8]),
    .scan_out             (scan_out[11:8])
  );

  // Pair c
  blw_clock_gate u_clock_gate_c (
    .clk         (dsp_clk_root),
    .enable      (gate_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (pair_clk[2])
  );

  blw_pair u_pair_c (
    .pclk                 (pair_clk[2]),
    .rst_n                (pair_rst_n[2]),
    .in_sample            (rx_sample_q[71:48]),
    .in_valid             (rx_valid_q),
    .in_tx                (tx_symbol_q[8:6]),
    .in_dec               (dec_symbol_q[8:6]),
    .in_dec_valid         (pair_dec_valid[2]),
    .out_sample           (pair_out_sample[2]),
    .out_valid            (pair_out_valid[2]),
    .reg_tbl_adapt        (reg_tbl_adapt[2]),
    .reg_gain_adapt       (reg_gain_adapt[2]),
    .reg_leak             (reg_leak[2]),
    .reg_tbl_mu           (reg_tbl_mu[2]),
    .reg_gain_mu          (reg_gain_mu[2]),
    .reg_mon_window       (reg_mon_window[2]),
    .reg_level_p0         (reg_level_p0[2]),
    .reg_level_p1         (reg_level_p1[2]),
    .tbl_req              (tbl_req[2]),
    .tbl_write            (tbl_write),
    .tbl_addr             (tbl_addr),
    .tbl_wdata            (tbl_wdata),
    .tbl_ack              (tbl_ack[2]),
    .tbl_busy             (tbl_busy[2]),
    .tbl_rdata            (tbl_rdata[2]),
    .sts_err_power        (sts_err_power[2]),
    .sts_gain             (sts_gain[2]),
    .sts_baseline         (sts_baseline[2]),
    .sts_clearing         (sts_clearing[2]),
    .sts_idle             (sts_idle[2]),
    .reg_mbist_start      (reg_mbist_start[2]),
    .sts_mbist_running    (sts_mbist_running[2]),
    .sts_mbist_done       (sts_mbist_done[2]),
    .sts_mbist_fail       (sts_mbist_fail[2]),
    .sts_mbist_address    (sts_mbist_address[2]),
    .sts_mbist_background (sts_mbist_background[2]),
    .sts_mbist_element    (sts_mbist_element[2]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[15:12]),
    .scan_out             (scan_out[15:12])
  );

  // Pair d
  blw_clock_gate u_clock_gate_d (
    .clk         (dsp_clk_root),
    .enable      (gate_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (pair_clk[3])
  );

  blw_pair u_pair_d (
    .pclk                 (pair_clk[3]),
    .rst_n                (pair_rst_n[3]),
    .in_sample            (rx_sample_q[95:72]),
    .in_valid             (rx_valid_q),
    .in_tx                (tx_symbol_q[11:9]),
    .in_dec               (dec_symbol_q[11:9]),
    .in_dec_valid         (pair_dec_valid[3]),
    .out_sample           (pair_out_sample[3]),
    .out_valid            (pair_out_valid[3]),
    .reg_tbl_adapt        (reg_tbl_adapt[3]),
    .reg_gain_adapt       (reg_gain_adapt[3]),
    .reg_leak             (reg_leak[3]),
    .reg_tbl_mu           (reg_tbl_mu[3]),
    .reg_gain_mu          (reg_gain_mu[3]),
    .reg_mon_window       (reg_mon_window[3]),
    .reg_level_p0         (reg_level_p0[3]),
    .reg_level_p1         (reg_level_p1[3]),
    .tbl_req              (tbl_req[3]),
    .tbl_write            (tbl_write),
    .tbl_addr             (tbl_addr),
    .tbl_wdata            (tbl_wdata),
    .tbl_ack              (tbl_ack[3]),
    .tbl_busy             (tbl_busy[3]),
    .tbl_rdata            (tbl_rdata[3]),
    .sts_err_power        (sts_err_power[3]),
    .sts_gain             (sts_gain[3]),
    .sts_baseline         (sts_baseline[3]),
    .sts_clearing         (sts_clearing[3]),
    .sts_idle             (sts_idle[3]),
    .reg_mbist_start      (reg_mbist_start[3]),
    .sts_mbist_running    (sts_mbist_running[3]),
    .sts_mbist_done       (sts_mbist_done[3]),
    .sts_mbist_fail       (sts_mbist_fail[3]),
    .sts_mbist_address    (sts_mbist_address[3]),
    .sts_mbist_background (sts_mbist_background[3]),
    .sts_mbist_element    (sts_mbist_element[3]),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in[19:16]),
    .scan_out             (scan_out[19:16])
  );

endmodule
