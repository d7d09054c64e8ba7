// ===========================================================================
// blw_capture_reference_tb.sv : one capture clock of the synthesized netlists
// ===========================================================================

`timescale 1ns/1ps

module blw_capture_reference_tb;

  // Chain figures and the data inputs, from the plan
  `include "capture.svh"

  localparam realtime STEP = 10.0;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic                   dsp_clk   = 1'b0;
  logic                   cfg_clk   = 1'b0;
  logic                   ref_clk   = 1'b0;
  logic                   scan_clk  = 1'b0;
  logic                   rst_n     = 1'b1;
  logic                   cfg_rst_n = 1'b1;
  logic                   scan_en   = 1'b0;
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

  logic [INPUT_BITS-1:0]  data_inputs;

  assign `CAPTURE_DATA_INPUTS = data_inputs;

  blw_top reference (.*);

  // Pins and state of every chain register, and the deposit task
  `include "reference.svh"

  // ===========================================================================
  // Capture
  // ===========================================================================

  logic [REGISTERS-1:0]  loads  [PATTERNS];
  logic [INPUT_BITS-1:0] inputs [PATTERNS+1];

  initial begin
    string                folder;
    string                result;
    int                   file;
    logic [REGISTERS-1:0] data;
    logic [REGISTERS-1:0] clock_low;
    logic [REGISTERS-1:0] clock_high;
    logic [REGISTERS-1:0] loaded;
    logic [REGISTERS-1:0] inverse;
    logic [REGISTERS-1:0] captured;

    if (!$value$plusargs("capture_plan=%s", folder)) $fatal(1, "capture: no +capture_plan");
    if (!$value$plusargs("capture_out=%s", result)) $fatal(1, "capture: no +capture_out");
    $readmemb({folder, "/loads.mem"}, loads);
    $readmemb({folder, "/inputs.mem"}, inputs);
    file = $fopen(result, "w");
    if (file == 0) $fatal(1, "capture: cannot write %s", result);

    // Each register is written with its load while scan_clk is low, so the
    // gates' latches follow the loaded enables before the edge.
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      data_inputs = inputs[pattern];
      #STEP deposit(loads[pattern]);
      #STEP;
      data      = data_pin;
      clock_low = clock_pin;
      loaded    = state_pin;
      inverse   = inverse_pin;
      scan_clk  = 1'b1;
      #STEP;
      clock_high = clock_pin;
      captured   = state_pin;
      scan_clk   = 1'b0;
      #STEP;
      $fwrite(file, "pattern %0d\n", pattern);
      $fwrite(file, "loaded %b\n", loaded);
      $fwrite(file, "inverse %b\n", inverse);
      $fwrite(file, "data %b\n", data);
      $fwrite(file, "clock_low %b\n", clock_low);
      $fwrite(file, "clock_high %b\n", clock_high);
      $fwrite(file, "captured %b\n", captured);
    end
    $fclose(file);
    $display("capture: reference of %0d patterns on %0d registers written", PATTERNS, REGISTERS);
    $finish;
  end

endmodule
