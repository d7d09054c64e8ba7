// ===========================================================================
// blw_scan_tb.sv : shift test of every scan chain
// ===========================================================================

`timescale 1ns/1ps

module blw_scan_tb;

  // Chain count, lengths and inversions, traced from the netlist
  `include "chains.svh"

  localparam realtime SCAN_HALF = 20.0;
  localparam int      MAX_REPORTS = 20;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  // Alternating bits first, so that every flop holds both 0 and 1 while
  // every other chain is being checked, then random bits.
  localparam int LONGEST     = longest_chain();
  localparam int ALTERNATING = 2 * LONGEST;
  localparam int CYCLES      = 4 * LONGEST;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic                   scan_clk  = 1'b0;
  logic                   scan_en   = 1'b1;
  logic                   scan_mode = 1'b1;
  logic                   rst_n     = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in   = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

`ifdef SCAN_TOP
  logic dsp_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic ref_clk = 1'b0;

  // The functional clocks run on, and the clock muxes must keep them out
  always #4.0  dsp_clk = ~dsp_clk;
  always #10.0 cfg_clk = ~cfg_clk;
  always #20.3 ref_clk = ~ref_clk;

  blw_top dut (
    .dsp_clk       (dsp_clk),
    .cfg_clk       (cfg_clk),
    .ref_clk       (ref_clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (1'b1),
    .rx_sample     (96'd0),
    .rx_valid      (1'b0),
    .tx_symbol     (12'd0),
    .dec_symbol    (12'd0),
    .dec_valid     (1'b0),
    .out_sample    (),
    .out_valid     (),
    .cfg_in_data   (8'd0),
    .cfg_in_valid  (1'b0),
    .cfg_in_start  (1'b0),
    .cfg_in_end    (1'b0),
    .cfg_out_data  (),
    .cfg_out_valid (),
    .cfg_out_start (),
    .cfg_out_end   (),
    .pwr_stop      (4'd0),
    .pwr_lpi       (1'b0),
    .pwr_awake     (),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Pair resets as the partitions see them
  wire [3:0] pair_rst_n = {dut.u_pair_d.rst_n, dut.u_pair_c.rst_n,
                           dut.u_pair_b.rst_n, dut.u_pair_a.rst_n};
`else
  blw_pair dut (
    .pclk           (scan_clk),
    .rst_n          (rst_n),
    .in_sample      (24'd0),
    .in_valid       (1'b0),
    .in_tx          (3'd0),
    .in_dec         (3'd0),
    .in_dec_valid   (1'b0),
    .out_sample     (),
    .out_valid      (),
    .reg_tbl_adapt  (1'b0),
    .reg_gain_adapt (1'b0),
    .reg_leak       (4'd0),
    .reg_tbl_mu     (4'd0),
    .reg_gain_mu    (5'd0),
    .reg_mon_window (4'd0),
    .reg_level_p0   (60'd0),
    .reg_level_p1   (60'd0),
    .tbl_req        (1'b0),
    .tbl_write      (1'b0),
    .tbl_addr       (8'd0),
    .tbl_wdata      (32'd0),
    .tbl_ack        (),
    .tbl_busy       (),
    .tbl_rdata      (),
    .sts_err_power  (),
    .sts_gain       (),
    .sts_baseline   (),
    .sts_clearing   (),
    .sts_idle       (),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  wire [3:0] pair_rst_n = {4{rst_n}};
`endif

  // ===========================================================================
  // Shift
  // ===========================================================================

  bit stream [CHAIN_COUNT][CYCLES];
  int checked    [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int reports      = 0;
  int reset_cycles = 0;

  initial begin
    int   seed;
    int   first;
    logic expected;
    int   failed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        stream[chain][cycle] = cycle < ALTERNATING ? 1'((cycle + chain) % 2) : 1'($random(seed));
      end
    end

    // Bit k enters at edge k and shows at scan_out after edge k + length - 1
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #SCAN_HALF scan_clk = 1'b1;
      #(SCAN_HALF / 2);
      if (pair_rst_n !== 4'hf) reset_cycles++;
      #(SCAN_HALF / 2) scan_clk = 1'b0;
      #(SCAN_HALF / 2);
      if (pair_rst_n !== 4'hf) reset_cycles++;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        first = cycle - CHAIN_LENGTH[chain] + 1;
        if (first >= 0) begin
          expected = stream[chain][first] ^ CHAIN_INVERT[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            reports++;
            if (reports <= MAX_REPORTS) begin
              $display("scan: chain %0d, shift %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
    end

    // Results
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan: chain %2d: %4d flops, %5d bits checked, %5d wrong",
               chain, CHAIN_LENGTH[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < 2 * CHAIN_LENGTH[chain]) failed++;
    end
    if (reset_cycles != 0) begin
      $display("scan: a pair reset was low in %0d samples", reset_cycles);
      failed++;
    end
    if (failed != 0) begin
      $error("scan: FAIL, %0d chains or checks failed", failed);
    end else begin
      $display("scan: PASS, %0d chains over %0d shift cycles", CHAIN_COUNT, CYCLES);
    end
    $finish;
  end

endmodule
