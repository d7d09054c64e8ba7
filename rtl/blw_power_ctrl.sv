// ===========================================================================
// blw_power_ctrl.sv : stop requests, clock-loss watchdog and wake status
// ===========================================================================

module blw_power_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,

  // Port requests
  input  logic [3:0] pwr_stop,
  input  logic       pwr_lpi,
  output logic [3:0] pwr_awake,

  // dsp_clk side
  input  logic       clock_toggle,
  input  logic [3:0] pair_awake,
  output logic [3:0] stop_request,
  output logic       clock_lost
);

  logic       toggle_synced;
  logic       toggle_last;
  logic       toggle_changed;
  logic [2:0] silent_cycles;

  // Stop requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_request <= 4'd0;
    end else begin
      stop_request <= pwr_stop | {4{pwr_lpi}};
    end
  end

  // ===========================================================================
  // Clock-loss watchdog
  // ===========================================================================

  // Crossing, synchroniser: dsp_clk toggle, one change every eight cycles
  blw_sync u_clock_toggle_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (clock_toggle),
    .data_out (toggle_synced)
  );

  assign toggle_changed = toggle_synced != toggle_last;

  // The flag rises after six cycles without a change. At 125 MHz the toggle
  // changes every 1.6 cycles of ref_clk.
  //
  // From release 1.3 the flag loads 0 at every edge while scan_mode is 1
  // (its clock is then scan_clk, and scan_en is 0 outside shift): every
  // clock root takes scan_clk in scan mode, so the toggle would stand still
  // for eight edges in sixteen and raise a false flag, which refuses every
  // packet. While scan_mode is 0 the flag behaves as in release 1.2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_last   <= 1'b0;
      silent_cycles <= 3'd0;
      clock_lost    <= 1'b0;
    end else begin
      toggle_last <= toggle_synced;
      if (toggle_changed) begin
        silent_cycles <= 3'd0;
        clock_lost    <= 1'b0;
      end else if (silent_cycles != 3'd6) begin
        silent_cycles <= silent_cycles + 3'd1;
        if (silent_cycles == 3'd5) begin
          clock_lost <= 1'b1;
        end
      end
      if (scan_mode) begin
        clock_lost <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Wake status
  // ===========================================================================

  // Crossing, synchroniser: gate open and reset released, from dsp_clk
  blw_sync #(
    .WIDTH (4)
  ) u_awake_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (pair_awake),
    .data_out (pwr_awake)
  );

endmodule
