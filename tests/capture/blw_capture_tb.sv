// ===========================================================================
// blw_capture_tb.sv : scan load, capture and unload of every chain
// ===========================================================================

`timescale 1ns/1ps

module blw_capture_tb;

  // Chain figures and the data inputs, from the plan
  `include "capture.svh"

  localparam realtime SCAN_HALF = 20.0;
  localparam int      LOADS     = PATTERNS + 1;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic                   dsp_clk   = 1'b0;
  logic                   cfg_clk   = 1'b0;
  logic                   ref_clk   = 1'b0;
  logic                   scan_clk  = 1'b0;
  logic                   rst_n     = 1'b1;
  logic                   cfg_rst_n = 1'b1;
  logic                   scan_en   = 1'b1;
  logic                   scan_mode = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in   = '0;

  logic [95:0]            rx_sample;
  logic                   rx_valid;
  logic [11:0]            tx_symbol;
  logic [11:0]            dec_symbol;
  logic                   dec_valid;
  logic [7:0]             cfg_in_data;
  logic                   cfg_in_valid;
  logic                   cfg_in_start;
  logic                   cfg_in_end;
  logic [3:0]             pwr_stop;
  logic                   pwr_lpi;

  wire  [95:0]            out_sample;
  wire  [3:0]             out_valid;
  wire  [7:0]             cfg_out_data;
  wire                    cfg_out_valid;
  wire                    cfg_out_start;
  wire                    cfg_out_end;
  wire  [3:0]             pwr_awake;
  wire  [CHAIN_COUNT-1:0] scan_out;

  logic [INPUT_BITS-1:0]  data_inputs = '0;

  assign `CAPTURE_DATA_INPUTS = data_inputs;

  blw_top dut (.*);

  // ===========================================================================
  // Load, capture and unload
  // ===========================================================================

  logic [CHAIN_COUNT-1:0] stream [LOADS * SHIFT_CYCLES];
  logic [INPUT_BITS-1:0]  inputs [LOADS];

  initial begin
    string folder;
    string result;
    int    file;

    if (!$value$plusargs("capture_plan=%s", folder)) $fatal(1, "capture: no +capture_plan");
    if (!$value$plusargs("capture_out=%s", result)) $fatal(1, "capture: no +capture_out");
    $readmemb({folder, "/stream.mem"}, stream);
    $readmemb({folder, "/inputs.mem"}, inputs);
    file = $fopen(result, "w");
    if (file == 0) $fatal(1, "capture: cannot write %s", result);

    // Reset pulse with scan_clk low
    #SCAN_HALF rst_n = 1'b0;
    #(2 * SCAN_HALF) rst_n = 1'b1;
    #(2 * SCAN_HALF);

    // Every load shifts out the capture of the pattern before it. scan_out
    // is recorded just before each shift edge, chain 0 rightmost.
    for (int load = 0; load < LOADS; load++) begin
      data_inputs = inputs[load];
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        scan_in = stream[load * SHIFT_CYCLES + cycle];
        #SCAN_HALF;
        $fwrite(file, "%b\n", scan_out);
        scan_clk = 1'b1;
        #SCAN_HALF scan_clk = 1'b0;
      end

      // One capture pulse with scan_en low
      if (load < PATTERNS) begin
        #(SCAN_HALF / 2) scan_en = 1'b0;
        #(SCAN_HALF / 2) scan_clk = 1'b1;
        #SCAN_HALF scan_clk = 1'b0;
        #(SCAN_HALF / 2) scan_en = 1'b1;
        #(SCAN_HALF / 2);
      end
    end
    $fclose(file);
    $display("capture: %0d loads of %0d shift cycles unloaded", LOADS, SHIFT_CYCLES);
    $finish;
  end

endmodule
