// ===========================================================================
// blw_pair.sv : baseline and echo compensator of one pair
// ===========================================================================

module blw_pair #(
  parameter int ALIGN_DEPTH = blw_pkg::ALIGN_DEPTH
) (
  input  logic        pclk,
  input  logic        rst_n,

  // Samples and decisions
  input  logic [23:0] in_sample,
  input  logic        in_valid,
  input  logic [2:0]  in_tx,
  input  logic [2:0]  in_dec,
  input  logic        in_dec_valid,
  output logic [23:0] out_sample,
  output logic        out_valid,

  // Settings
  input  logic        reg_tbl_adapt,
  input  logic        reg_gain_adapt,
  input  logic [3:0]  reg_leak,
  input  logic [3:0]  reg_tbl_mu,
  input  logic [4:0]  reg_gain_mu,
  input  logic [3:0]  reg_mon_window,
  input  logic [59:0] reg_level_p0,
  input  logic [59:0] reg_level_p1,

  // Table access
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_ack,
  output logic        tbl_busy,
  output logic [31:0] tbl_rdata,

  // Status
  output logic [25:0] sts_err_power,
  output logic [15:0] sts_gain,
  output logic [15:0] sts_baseline,
  output logic        sts_clearing,
  output logic        sts_idle,

  // Self-test
  input  logic        reg_mbist_start,
  output logic        sts_mbist_running,
  output logic        sts_mbist_done,
  output logic [1:0]  sts_mbist_fail,
  output logic [7:0]  sts_mbist_address,
  output logic        sts_mbist_background,
  output logic [2:0]  sts_mbist_element,

  // Scan, chains stitched after placement
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  assign scan_out = 4'd0;

  // ===========================================================================
  // Connections
  // ===========================================================================

  logic [7:0]         table_address;
  logic [23:0]        sample;
  logic               sample_valid;
  logic [31:0]        correction;
  logic [7:0]         restored_address;
  logic [33:0]        restored_ungained;
  logic [23:0]        aligned_restored;
  logic [7:0]         aligned_address;
  logic [33:0]        aligned_ungained;
  logic               aligned_valid;
  logic signed [2:0]  decision;
  logic               error_valid;
  logic signed [12:0] error_phase0;
  logic signed [12:0] error_phase1;
  logic               error_stage_valid;
  logic [25:0]        error_stage;
  logic               tbl_adapt;
  logic               gain_adapt;
  logic [3:0]         leak;
  logic [3:0]         tbl_mu;
  logic [4:0]         gain_mu;
  logic [3:0]         mon_window;
  logic               request;
  logic               request_write;
  logic [7:0]         request_address;
  logic [31:0]        request_data;
  logic               mbist_read;
  logic               mbist_write;
  logic [7:0]         mbist_address;
  logic               mbist_data;
  logic               mbist_alternate;
  logic               mbist_word_valid;
  logic [31:0]        mbist_word_c;
  logic [31:0]        mbist_word_u;
  logic [7:0]         mbist_word_address;
  logic               gain_hold;

  // ===========================================================================
  // Units
  // ===========================================================================

  blw_input u_input (
    .clk               (pclk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .in_sample         (in_sample),
    .in_valid          (in_valid),
    .in_tx             (in_tx),
    .in_dec            (in_dec),
    .in_dec_valid      (in_dec_valid),
    .reg_tbl_adapt     (reg_tbl_adapt),
    .reg_gain_adapt    (reg_gain_adapt),
    .reg_leak          (reg_leak),
    .reg_tbl_mu        (reg_tbl_mu),
    .reg_gain_mu       (reg_gain_mu),
    .reg_mon_window    (reg_mon_window),
    .reg_level_p0      (reg_level_p0),
    .reg_level_p1      (reg_level_p1),
    .tbl_req           (tbl_req),
    .tbl_write         (tbl_write),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .table_address     (table_address),
    .sample            (sample),
    .sample_valid      (sample_valid),
    .aligned_restored  (aligned_restored),
    .aligned_valid     (aligned_valid),
    .decision          (decision),
    .error_valid       (error_valid),
    .error_phase0      (error_phase0),
    .error_phase1      (error_phase1),
    .error_stage_valid (error_stage_valid),
    .error_stage       (error_stage),
    .tbl_adapt         (tbl_adapt),
    .gain_adapt        (gain_adapt),
    .leak              (leak),
    .tbl_mu            (tbl_mu),
    .gain_mu           (gain_mu),
    .mon_window        (mon_window),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data)
  );

  blw_canceller u_canceller (
    .clk                (pclk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .table_address      (table_address),
    .correction         (correction),
    .restored_address   (restored_address),
    .aligned_address    (aligned_address),
    .error_valid        (error_valid),
    .tbl_adapt          (tbl_adapt),
    .tbl_mu             (tbl_mu),
    .error_pair         (error_stage),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .tbl_ack            (tbl_ack),
    .tbl_busy           (tbl_busy),
    .tbl_rdata          (tbl_rdata),
    .mbist_active       (sts_mbist_running),
    .mbist_read         (mbist_read),
    .mbist_write        (mbist_write),
    .mbist_address      (mbist_address),
    .mbist_data         (mbist_data),
    .mbist_alternate    (mbist_alternate),
    .mbist_word_valid   (mbist_word_valid),
    .mbist_word_c       (mbist_word_c),
    .mbist_word_u       (mbist_word_u),
    .mbist_word_address (mbist_word_address),
    .clearing           (sts_clearing),
    .idle               (sts_idle)
  );

  blw_mbist u_mbist (
    .clk             (pclk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (reg_mbist_start),
    .active          (sts_mbist_running),
    .read            (mbist_read),
    .write           (mbist_write),
    .address         (mbist_address),
    .data            (mbist_data),
    .alternate       (mbist_alternate),
    .word_valid      (mbist_word_valid),
    .word_c          (mbist_word_c),
    .word_u          (mbist_word_u),
    .word_address    (mbist_word_address),
    .done            (sts_mbist_done),
    .fail            (sts_mbist_fail),
    .fail_address    (sts_mbist_address),
    .fail_background (sts_mbist_background),
    .fail_element    (sts_mbist_element)
  );

  // No gain update during the clear or a self-test
  assign gain_hold = sts_clearing | sts_mbist_running;

  blw_restorer u_restorer (
    .clk               (pclk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .sample            (sample),
    .sample_valid      (sample_valid),
    .correction        (correction),
    .restored          (out_sample),
    .restored_valid    (out_valid),
    .restored_ungained (restored_ungained),
    .decision          (decision),
    .leak              (leak),
    .gain_adapt        (gain_adapt),
    .gain_mu           (gain_mu),
    .clearing          (gain_hold),
    .error_valid       (error_valid),
    .error_phase0      (error_phase0),
    .error_phase1      (error_phase1),
    .aligned_ungained  (aligned_ungained),
    .gain              (sts_gain),
    .baseline          (sts_baseline)
  );

  blw_aligner #(
    .DEPTH (ALIGN_DEPTH)
  ) u_aligner (
    .clk              (pclk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .restored         (out_sample),
    .address          (restored_address),
    .ungained         (restored_ungained),
    .valid            (out_valid),
    .aligned_restored (aligned_restored),
    .aligned_address  (aligned_address),
    .aligned_ungained (aligned_ungained),
    .aligned_valid    (aligned_valid)
  );

  blw_monitor u_monitor (
    .clk         (pclk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .error_valid (error_stage_valid),
    .error_pair  (error_stage),
    .window      (mon_window),
    .err_power   (sts_err_power)
  );

endmodule
