// ===========================================================================
// blw_pair_reset.sv : relock counter and pair reset registers
// ===========================================================================

module blw_pair_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pin_rst_n,
  input  logic       scan_mode,
  input  logic       clock_lost,
  input  logic [3:0] soft_reset,
  output logic       clock_toggle,
  output logic       relock_rst_n,
  output logic [3:0] pair_running,
  output logic [3:0] pair_rst_n
);

  logic [3:0] divider;
  logic       loss_rst_raw_n;
  logic       loss_rst_n;
  logic       relock_sync_rst_n;
  logic [3:0] relock_count;
  logic       relock_done;

  // ===========================================================================
  // Clock toggle for the watchdog
  // ===========================================================================

  // Reset by rst_n only, so that the toggle restarts while the pairs are
  // still held by the clock-loss flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 4'd0;
    end else begin
      divider <= divider + 4'd1;
    end
  end

  assign clock_toggle = divider[3];

  // ===========================================================================
  // Relock
  // ===========================================================================

  // Crossing, reset: the clock-loss flag from ref_clk asserts the pair reset
  // domain at once and releases it through a dsp_clk reset synchronizer.
  assign loss_rst_raw_n = pin_rst_n && !clock_lost;

  blw_reset_mux u_loss_reset_mux (
    .scan_mode        (scan_mode),
    .functional_rst_n (loss_rst_raw_n),
    .pin_rst_n        (pin_rst_n),
    .rst_n            (loss_rst_n)
  );

  blw_reset_sync u_relock_reset_sync (
    .clk        (clk),
    .rst_n      (loss_rst_n),
    .sync_rst_n (relock_sync_rst_n)
  );

  blw_reset_mux u_relock_reset_mux (
    .scan_mode        (scan_mode),
    .functional_rst_n (relock_sync_rst_n),
    .pin_rst_n        (pin_rst_n),
    .rst_n            (relock_rst_n)
  );

  // Sixteen running edges after the release
  always_ff @(posedge clk or negedge relock_rst_n) begin
    if (!relock_rst_n) begin
      relock_count <= 4'd0;
      relock_done  <= 1'b0;
    end else if (!relock_done) begin
      relock_count <= relock_count + 4'd1;
      if (relock_count == 4'd15) begin
        relock_done <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Pair resets
  // ===========================================================================

  always_ff @(posedge clk or negedge relock_rst_n) begin
    if (!relock_rst_n) begin
      pair_running <= 4'd0;
    end else begin
      pair_running <= {4{relock_done}} & ~soft_reset;
    end
  end

  // Pin reset in scan
  blw_reset_mux u_pair_reset_mux_a (
    .scan_mode        (scan_mode),
    .functional_rst_n (pair_running[0]),
    .pin_rst_n        (pin_rst_n),
    .rst_n            (pair_rst_n[0])
  );

  blw_reset_mux u_pair_reset_mux_b (
    .scan_mode        (scan_mode),
    .functional_rst_n (pair_running[1]),
    .pin_rst_n        (pin_rst_n),
    .rst_n            (pair_rst_n[1])
  );

  blw_reset_mux u_pair_reset_mux_c (
    .scan_mode        (scan_mode),
    .functional_rst_n (pair_running[2]),
    .pin_rst_n        (pin_rst_n),
    .rst_n            (pair_rst_n[2])
  );

  blw_reset_mux u_pair_reset_mux_d (
    .scan_mode        (scan_mode),
    .functional_rst_n (pair_running[3]),
    .pin_rst_n        (pin_rst_n),
    .rst_n            (pair_rst_n[3])
  );

endmodule
