// ===========================================================================
// blw_xprop_tb.sv : four-state reset check of the top's outputs
// ===========================================================================

`timescale 1ns/1ps

module blw_xprop_tb;

  localparam realtime DSP_HALF     = 4.0;
  localparam realtime CFG_HALF     = 10.0;
  localparam realtime REF_HALF     = 20.0;
  localparam int      RESET_CYCLES = 10;
  localparam int      RUN_CYCLES   = 400;
  localparam int      MAX_REPORTS  = 20;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic        dsp_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        ref_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [95:0] rx_sample = '0;
  logic        rx_valid = 1'b0;
  logic [11:0] tx_symbol = '0;
  logic [11:0] dec_symbol = '0;
  logic        dec_valid = 1'b0;
  wire  [95:0] out_sample;
  wire  [3:0]  out_valid;
  logic [7:0]  cfg_in_data = '0;
  logic        cfg_in_valid = 1'b0;
  logic        cfg_in_start = 1'b0;
  logic        cfg_in_end = 1'b0;
  wire  [7:0]  cfg_out_data;
  wire         cfg_out_valid;
  wire         cfg_out_start;
  wire         cfg_out_end;
  logic [3:0]  pwr_stop = '0;
  logic        pwr_lpi = 1'b0;
  wire  [3:0]  pwr_awake;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  blw_top dut (
    .dsp_clk       (dsp_clk),
    .cfg_clk       (cfg_clk),
    .ref_clk       (ref_clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .rx_sample     (rx_sample),
    .rx_valid      (rx_valid),
    .tx_symbol     (tx_symbol),
    .dec_symbol    (dec_symbol),
    .dec_valid     (dec_valid),
    .out_sample    (out_sample),
    .out_valid     (out_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_start  (cfg_in_start),
    .cfg_in_end    (cfg_in_end),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_start (cfg_out_start),
    .cfg_out_end   (cfg_out_end),
    .pwr_stop      (pwr_stop),
    .pwr_lpi       (pwr_lpi),
    .pwr_awake     (pwr_awake),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // The three functional clocks start at unrelated phases, as they would
  // from three sources.
  initial begin
    #1.3;
    forever #DSP_HALF dsp_clk = ~dsp_clk;
  end

  initial begin
    #2.9;
    forever #CFG_HALF cfg_clk = ~cfg_clk;
  end

  initial begin
    #5.1;
    forever #REF_HALF ref_clk = ~ref_clk;
  end

  always #20.0 scan_clk = ~scan_clk;

  // ===========================================================================
  // Check state
  // ===========================================================================

  logic reset_acted = 1'b0;
  logic pairs_awake = 1'b0;
  int   checks      = 0;
  int   unknowns    = 0;
  int   responses   = 0;
  logic [3:0] valid_seen = '0;

  function automatic void report_unknown(string name, logic [95:0] value);
    unknowns++;
    if (unknowns <= MAX_REPORTS) begin
      $error("xprop: %s unknown at %0t: %h", name, $realtime, value);
    end
  endfunction

  // Each output is sampled in the middle of a cycle of its own clock
  always @(negedge dsp_clk) begin
    if (reset_acted) begin
      checks++;
      if ($isunknown(out_valid)) report_unknown("out_valid", 96'(out_valid));
      if ($isunknown(out_sample)) report_unknown("out_sample", out_sample);
      for (int pair = 0; pair < 4; pair++) begin
        if (out_valid[pair] === 1'b1) valid_seen[pair] = 1'b1;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (reset_acted) begin
      checks++;
      if ($isunknown(cfg_out_valid)) report_unknown("cfg_out_valid", 96'(cfg_out_valid));
      if ($isunknown(cfg_out_start)) report_unknown("cfg_out_start", 96'(cfg_out_start));
      if ($isunknown(cfg_out_end)) report_unknown("cfg_out_end", 96'(cfg_out_end));
      if ($isunknown(cfg_out_data)) report_unknown("cfg_out_data", 96'(cfg_out_data));
      if (cfg_out_end === 1'b1) responses++;
    end
  end

  always @(negedge ref_clk) begin
    if (reset_acted) begin
      checks++;
      if ($isunknown(pwr_awake)) report_unknown("pwr_awake", 96'(pwr_awake));
      if (pwr_awake === 4'hf) pairs_awake = 1'b1;
    end
  end

  // ===========================================================================
  // Sample traffic
  // ===========================================================================

  function automatic logic [2:0] random_symbol();
    logic [2:0] codes [5] = '{3'b110, 3'b111, 3'b000, 3'b001, 3'b010};
    return codes[$urandom_range(4)];
  endfunction

  // Inputs change in the middle of a dsp_clk cycle
  always @(negedge dsp_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      rx_sample[24*pair +: 24]   <= {$urandom_range(4095), $urandom_range(4095)};
      tx_symbol[3*pair +: 3]     <= random_symbol();
      dec_symbol[3*pair +: 3]    <= random_symbol();
    end
    rx_valid  <= $urandom_range(7) != 0;
    dec_valid <= $urandom_range(7) != 0;
  end

  // ===========================================================================
  // Configuration packets
  // ===========================================================================

  task automatic send_packet(input logic [7:0] bytes []);
    foreach (bytes[index]) begin
      @(negedge cfg_clk);
      cfg_in_data  = bytes[index];
      cfg_in_valid = 1'b1;
      cfg_in_start = index == 0;
      cfg_in_end   = index == bytes.size() - 1;
    end
    @(negedge cfg_clk);
    cfg_in_data  = '0;
    cfg_in_valid = 1'b0;
    cfg_in_start = 1'b0;
    cfg_in_end   = 1'b0;
  endtask

  task automatic wait_response(input int count);
    repeat (400) begin
      @(negedge cfg_clk);
      if (responses >= count) return;
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Reset from known inputs
    #1.0;
    reset_acted = 1'b1;
    repeat (RESET_CYCLES) @(posedge ref_clk);
    #3.0;
    rst_n = 1'b1;
    #7.0;
    cfg_rst_n = 1'b1;

    // Register write, table read during the clear, register read
    repeat (40) @(posedge cfg_clk);
    send_packet('{8'h01, 8'h40, 8'h00, 8'h00, 8'h00, 8'h02});
    wait_response(1);
    send_packet('{8'h04, 8'h01, 8'h05});
    wait_response(2);
    send_packet('{8'h02, 8'h81});
    wait_response(3);

    // Stop and wake of pair d, after the clear
    repeat (120) @(posedge ref_clk);
    pwr_stop[3] = 1'b1;
    repeat (30) @(posedge ref_clk);
    pwr_stop[3] = 1'b0;

    // Table read of pair a after the clear, adaptation off
    repeat (20) @(posedge cfg_clk);
    send_packet('{8'h04, 8'h00, 8'h07});
    wait_response(4);

    repeat (RUN_CYCLES - 150) @(posedge ref_clk);

    // Traffic must have reached every output
    if (!pairs_awake) begin
      $error("xprop: pwr_awake never showed all four pairs awake");
    end
    if (valid_seen != 4'hf) begin
      $error("xprop: out_valid seen high on pairs %b only", valid_seen);
    end
    if (responses < 4) begin
      $error("xprop: %0d of 4 configuration responses seen", responses);
    end

    $display("xprop: %0d samples of the outputs, %0d unknown, %0d responses",
             checks, unknowns, responses);
    if (unknowns == 0 && pairs_awake && valid_seen == 4'hf && responses >= 4) begin
      $display("xprop: PASS");
    end else begin
      $display("xprop: FAIL");
    end
    $finish;
  end

endmodule
