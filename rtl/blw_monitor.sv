// ===========================================================================
// blw_monitor.sv : error power over a window of symbols
// ===========================================================================

module blw_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        error_valid,
  input  logic [25:0] error_pair,
  input  logic [3:0]  window,
  output logic [25:0] err_power
);

  // Every clock gate here is also open while rst_n is low. In simulation a
  // register behind a closed gate is reset only at a falling edge of rst_n,
  // which a reset held low from power-up never has.
  logic in_reset;

  assign in_reset = !rst_n;

  // ===========================================================================
  // Square of both phases
  // ===========================================================================

  logic signed [12:0] error_phase0;
  logic signed [12:0] error_phase1;
  logic signed [25:0] square_phase0;
  logic signed [25:0] square_phase1;
  logic [25:0]        square;
  logic               square_valid;
  logic               square_clk;

  assign error_phase0 = error_pair[12:0];
  assign error_phase1 = error_pair[25:13];
  assign square_phase0 = error_phase0 * error_phase0;
  assign square_phase1 = error_phase1 * error_phase1;

  blw_clock_gate u_gate_square (
    .clk         (clk),
    .enable      (error_valid | in_reset),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      square <= '0;
    end else begin
      square <= square_phase0 + square_phase1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= error_valid;
    end
  end

  // ===========================================================================
  // Window sum
  // ===========================================================================

  logic [44:0] total;
  logic [44:0] total_next;
  logic [18:0] count;
  logic [18:0] count_last;
  logic        window_end;
  logic [4:0]  window_shift;
  logic [44:0] mean;
  logic [25:0] mean_saturated;
  logic        result_load;
  logic        total_clk;
  logic        result_clk;

  // A window shortened while it runs ends at its next symbol
  assign window_shift = {1'b0, window} + 5'd4;
  assign count_last = ~({19{1'b1}} << window_shift);
  assign window_end = (count >= count_last);
  assign total_next = total + {19'd0, square};
  assign mean = total_next >> window_shift;
  assign result_load = square_valid & window_end;

  // Only a shortened window can reach past 26 bits
  assign mean_saturated = (mean[44:26] == 19'd0) ? mean[25:0] : {26{1'b1}};

  blw_clock_gate u_gate_total (
    .clk         (clk),
    .enable      (square_valid | in_reset),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
      count <= '0;
    end else if (window_end) begin
      total <= '0;
      count <= '0;
    end else begin
      total <= total_next;
      count <= count + 19'd1;
    end
  end

  blw_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_load | in_reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      err_power <= '0;
    end else begin
      err_power <= mean_saturated;
    end
  end

endmodule
