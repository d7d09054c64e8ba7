// ===========================================================================
// blw_reg_bank.sv : settings and status registers of one pair
// ===========================================================================

module blw_reg_bank
  import blw_cfg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Command access
  input  logic        write_enable,
  input  logic [5:0]  address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] read_data,

  // Pair state
  input  logic        pair_in_reset,
  input  logic        gate_open,
  input  logic [25:0] sts_err_power,
  input  logic [15:0] sts_gain,
  input  logic [15:0] sts_baseline,
  input  logic        sts_clearing,
  input  logic        sts_idle,
  input  logic        sts_mbist_running,
  input  logic        sts_mbist_done,
  input  logic [1:0]  sts_mbist_fail,
  input  logic [7:0]  sts_mbist_address,
  input  logic        sts_mbist_background,
  input  logic [2:0]  sts_mbist_element,

  // Settings
  output logic        soft_reset,
  output logic        reg_tbl_adapt,
  output logic        reg_gain_adapt,
  output logic [3:0]  reg_leak,
  output logic [3:0]  reg_tbl_mu,
  output logic [4:0]  reg_gain_mu,
  output logic [3:0]  reg_mon_window,
  output logic [59:0] reg_level_p0,
  output logic [59:0] reg_level_p1,

  // Self-test
  output logic        mbist_ready,
  output logic        reg_mbist_start
);

  // Levels of symbols -2 to +2 after reset
  localparam logic [11:0] LEVEL_RESET [5] = '{12'hC00, 12'hE00, 12'h000, 12'h200, 12'h400};

  logic        reset_seen;
  logic        reset_seen_clear;
  logic [11:0] level_phase0 [5];
  logic [11:0] level_phase1 [5];
  logic [4:0]  level_write;

  // CTRL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_tbl_adapt  <= 1'b1;
      reg_gain_adapt <= 1'b1;
      soft_reset     <= 1'b0;
    end else if (write_enable && address == REG_CTRL) begin
      reg_tbl_adapt  <= write_data[0];
      reg_gain_adapt <= write_data[1];
      soft_reset     <= write_data[2];
    end
  end

  // PARAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_leak       <= 4'd8;
      reg_tbl_mu     <= 4'd4;
      reg_gain_mu    <= 5'd10;
      reg_mon_window <= 4'd6;
    end else if (write_enable && address == REG_PARAM) begin
      reg_leak       <= write_data[3:0];
      reg_tbl_mu     <= write_data[11:8];
      reg_gain_mu    <= write_data[20:16];
      reg_mon_window <= write_data[27:24];
    end
  end

  // LEVEL0 to LEVEL4
  for (genvar k = 0; k < 5; k++) begin : g_level
    assign level_write[k] = write_enable && address == REG_LEVEL0 + 6'(k);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        level_phase0[k] <= LEVEL_RESET[k];
        level_phase1[k] <= LEVEL_RESET[k];
      end else if (level_write[k]) begin
        level_phase0[k] <= write_data[11:0];
        level_phase1[k] <= write_data[27:16];
      end
    end

    assign reg_level_p0[12*k +: 12] = level_phase0[k];
    assign reg_level_p1[12*k +: 12] = level_phase1[k];
  end

  // STATUS.RESET_SEEN
  // A reset seen in the cycle of a clearing write wins, so that no pair
  // reset can go unseen.
  assign reset_seen_clear = write_enable && address == REG_STATUS && write_data[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b0;
    end else if (pair_in_reset) begin
      reset_seen <= 1'b1;
    end else if (reset_seen_clear) begin
      reset_seen <= 1'b0;
    end
  end

  // MBIST.START, a one-cycle pulse. The executor answers a start that
  // the pair's state refuses and does not write it.
  assign mbist_ready = ~reg_tbl_adapt & ~reg_gain_adapt & ~sts_clearing & sts_idle & ~sts_mbist_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_mbist_start <= 1'b0;
    end else begin
      reg_mbist_start <= write_enable && address == REG_MBIST && write_data[0];
    end
  end

  // Read mux
  always_comb begin
    case (address)
      REG_CTRL:      read_data = {29'd0, soft_reset, reg_gain_adapt, reg_tbl_adapt};
      REG_PARAM:     read_data = {4'd0, reg_mon_window, 3'd0, reg_gain_mu, 4'd0, reg_tbl_mu, 4'd0, reg_leak};
      REG_LEVEL0:    read_data = {4'd0, level_phase1[0], 4'd0, level_phase0[0]};
      REG_LEVEL1:    read_data = {4'd0, level_phase1[1], 4'd0, level_phase0[1]};
      REG_LEVEL2:    read_data = {4'd0, level_phase1[2], 4'd0, level_phase0[2]};
      REG_LEVEL3:    read_data = {4'd0, level_phase1[3], 4'd0, level_phase0[3]};
      REG_LEVEL4:    read_data = {4'd0, level_phase1[4], 4'd0, level_phase0[4]};
      REG_STATUS:    read_data = {27'd0, reset_seen, sts_idle, gate_open, pair_in_reset, sts_clearing};
      REG_ERR_POWER: read_data = {6'd0, sts_err_power};
      REG_GAIN:      read_data = {{16{sts_gain[15]}}, sts_gain};
      REG_BASELINE:  read_data = {{16{sts_baseline[15]}}, sts_baseline};
      REG_MBIST:     read_data = {12'd0, sts_mbist_element, sts_mbist_background, sts_mbist_address,
                                  4'd0, sts_mbist_fail, sts_mbist_done, sts_mbist_running};
      default:       read_data = 32'd0;
    endcase
  end

endmodule
