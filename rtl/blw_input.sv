// ===========================================================================
// blw_input.sv : input registers, table address and errors
// ===========================================================================

module blw_input
  import blw_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Partition pins
  input  logic [23:0]        in_sample,
  input  logic               in_valid,
  input  logic [2:0]         in_tx,
  input  logic [2:0]         in_dec,
  input  logic               in_dec_valid,
  input  logic               reg_tbl_adapt,
  input  logic               reg_gain_adapt,
  input  logic [3:0]         reg_leak,
  input  logic [3:0]         reg_tbl_mu,
  input  logic [4:0]         reg_gain_mu,
  input  logic [3:0]         reg_mon_window,
  input  logic [59:0]        reg_level_p0,
  input  logic [59:0]        reg_level_p1,
  input  logic               tbl_req,
  input  logic               tbl_write,
  input  logic [7:0]         tbl_addr,
  input  logic [31:0]        tbl_wdata,

  // Sample path
  output logic [7:0]         table_address,
  output logic [23:0]        sample,
  output logic               sample_valid,

  // Decision path, in the update cycle
  input  logic [23:0]        aligned_restored,
  input  logic               aligned_valid,
  output logic signed [2:0]  decision,
  output logic               error_valid,
  output logic signed [12:0] error_phase0,
  output logic signed [12:0] error_phase1,

  // Errors, one edge after the update cycle
  output logic               error_stage_valid,
  output logic [25:0]        error_stage,

  // Registered settings and table requests
  output logic               tbl_adapt,
  output logic               gain_adapt,
  output logic [3:0]         leak,
  output logic [3:0]         tbl_mu,
  output logic [4:0]         gain_mu,
  output logic [3:0]         mon_window,
  output logic               request,
  output logic               request_write,
  output logic [7:0]         request_address,
  output logic [31:0]        request_data
);

  // Every clock gate here is also open while rst_n is low. In simulation a
  // register behind a closed gate is reset only at a falling edge of rst_n,
  // which a reset held low from power-up never has.
  logic in_reset;

  assign in_reset = !rst_n;

  // ===========================================================================
  // Transmit history and table address
  // ===========================================================================

  logic [2:0] history_index;
  logic [1:0] history_sign2;
  logic [1:0] history_sign3;
  logic [5:0] history_part;
  logic [2:0] newest_index;
  logic [7:0] address_next;

  // Symbol t1 is kept as t1 + 2, t2 and t3 as sgn + 1
  assign history_part = 6'd9 * {3'd0, history_index} + 6'd3 * {4'd0, history_sign2} + {4'd0, history_sign3};
  assign newest_index = symbol_index(in_tx);

  // Only a five-way select of the newest symbol lies behind the pin
  always_comb begin
    case (newest_index)
      3'd0:    address_next = {2'd0, history_part};
      3'd1:    address_next = {2'd0, history_part} + 8'd45;
      3'd3:    address_next = {2'd0, history_part} + 8'd135;
      3'd4:    address_next = {2'd0, history_part} + 8'd180;
      default: address_next = {2'd0, history_part} + 8'd90;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_index <= 3'd2;
      history_sign2 <= 2'd1;
      history_sign3 <= 2'd1;
      table_address <= '0;
    end else begin
      history_index <= newest_index;
      history_sign2 <= (history_index > 3'd2) ? 2'd2 : (history_index < 3'd2) ? 2'd0 : 2'd1;
      history_sign3 <= history_sign2;
      table_address <= address_next;
    end
  end

  // ===========================================================================
  // Input registers
  // ===========================================================================

  logic [23:0] sample_input;
  logic [23:0] sample_latched;
  logic        valid_input;
  logic        valid_latched;
  logic [2:0]  decision_code;
  logic        decision_valid;
  logic [59:0] level_phase0;
  logic [59:0] level_phase1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_input <= '0;
      valid_input <= 1'b0;
      decision_code <= '0;
      decision_valid <= 1'b0;
      tbl_adapt <= 1'b0;
      gain_adapt <= 1'b0;
      leak <= '0;
      tbl_mu <= '0;
      gain_mu <= '0;
      mon_window <= '0;
      level_phase0 <= '0;
      level_phase1 <= '0;
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      sample_input <= in_sample;
      valid_input <= in_valid;
      decision_code <= in_dec;
      decision_valid <= in_dec_valid;
      tbl_adapt <= reg_tbl_adapt;
      gain_adapt <= reg_gain_adapt;
      leak <= reg_leak;
      tbl_mu <= reg_tbl_mu;
      gain_mu <= reg_gain_mu;
      mon_window <= reg_mon_window;
      level_phase0 <= reg_level_p0;
      level_phase1 <= reg_level_p1;
      request <= tbl_req;
      request_write <= tbl_write;
      request_address <= tbl_addr;
      request_data <= tbl_wdata;
    end
  end

  // Samples wait for the table word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_latched <= '0;
      valid_latched <= 1'b0;
      sample <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_latched <= sample_input;
      valid_latched <= valid_input;
      sample <= sample_latched;
      sample_valid <= valid_latched;
    end
  end

  // ===========================================================================
  // Decision and error of each phase
  // ===========================================================================

  logic [2:0]         level_index;
  logic signed [11:0] level0;
  logic signed [11:0] level1;
  logic               error_stage_clk;

  assign decision = decision_valid ? symbol_value(decision_code) : 3'sd0;
  assign level_index = decision_valid ? symbol_index(decision_code) : 3'd2;
  assign error_valid = aligned_valid & decision_valid;

  always_comb begin
    case (level_index)
      3'd0:    level0 = level_phase0[11:0];
      3'd1:    level0 = level_phase0[23:12];
      3'd3:    level0 = level_phase0[47:36];
      3'd4:    level0 = level_phase0[59:48];
      default: level0 = level_phase0[35:24];
    endcase
    case (level_index)
      3'd0:    level1 = level_phase1[11:0];
      3'd1:    level1 = level_phase1[23:12];
      3'd3:    level1 = level_phase1[47:36];
      3'd4:    level1 = level_phase1[59:48];
      default: level1 = level_phase1[35:24];
    endcase
  end

  assign error_phase0 = {aligned_restored[11], aligned_restored[11:0]} - {level0[11], level0};
  assign error_phase1 = {aligned_restored[23], aligned_restored[23:12]} - {level1[11], level1};

  blw_clock_gate u_gate_error_stage (
    .clk         (clk),
    .enable      (error_valid | in_reset),
    .test_enable (scan_en),
    .gated_clk   (error_stage_clk)
  );

  always_ff @(posedge error_stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_stage <= '0;
    end else begin
      error_stage <= {error_phase1, error_phase0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_stage_valid <= 1'b0;
    end else begin
      error_stage_valid <= error_valid;
    end
  end

endmodule
