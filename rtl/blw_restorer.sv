// ===========================================================================
// blw_restorer.sv : decision-driven baseline restorer with adaptive gain
// ===========================================================================

module blw_restorer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Sample path
  input  logic [23:0]        sample,
  input  logic               sample_valid,
  input  logic [31:0]        correction,
  output logic [23:0]        restored,
  output logic               restored_valid,
  output logic [33:0]        restored_ungained,

  // Decision path, in the update cycle
  input  logic signed [2:0]  decision,
  input  logic [3:0]         leak,
  input  logic               gain_adapt,
  input  logic [4:0]         gain_mu,
  input  logic               clearing,
  input  logic               error_valid,
  input  logic signed [12:0] error_phase0,
  input  logic signed [12:0] error_phase1,
  input  logic [33:0]        aligned_ungained,

  // Status
  output logic [15:0]        gain,
  output logic [15:0]        baseline
);

  // Every clock gate here is also open while rst_n is low. In simulation a
  // register behind a closed gate is reset only at a falling edge of rst_n,
  // which a reset held low from power-up never has.
  logic in_reset;

  assign in_reset = !rst_n;

  // ===========================================================================
  // Corrected samples
  // ===========================================================================

  logic signed [16:0] corrected_phase0;
  logic signed [16:0] corrected_phase1;
  logic               corrected_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_phase0 <= '0;
      corrected_phase1 <= '0;
      corrected_valid <= 1'b0;
    end else begin
      corrected_phase0 <= {sample[11], sample[11:0], 4'd0} - {correction[15], correction[15:0]};
      corrected_phase1 <= {sample[23], sample[23:12], 4'd0} - {correction[31], correction[31:16]};
      corrected_valid <= sample_valid;
    end
  end

  // ===========================================================================
  // Integrators, closed in one cycle
  // ===========================================================================

  logic signed [35:0] baseline_sum;
  logic signed [33:0] ungained_sum;
  logic signed [35:0] baseline_leak;
  logic signed [33:0] ungained_leak;
  logic signed [17:0] gained_decision;
  logic signed [15:0] gain_value;

  assign gain_value = gain;
  assign baseline_leak = baseline_sum >>> leak;
  assign ungained_leak = ungained_sum >>> leak;

  always_comb begin
    case (decision)
      3'sd1:   gained_decision = {{2{gain_value[15]}}, gain_value};
      3'sd2:   gained_decision = {gain_value[15], gain_value, 1'b0};
      -3'sd1:  gained_decision = -{{2{gain_value[15]}}, gain_value};
      -3'sd2:  gained_decision = -{gain_value[15], gain_value, 1'b0};
      default: gained_decision = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      baseline_sum <= '0;
      ungained_sum <= '0;
    end else begin
      baseline_sum <= baseline_sum - baseline_leak + {{14{gained_decision[17]}}, gained_decision, 4'd0};
      ungained_sum <= ungained_sum - ungained_leak + {{15{decision[2]}}, decision, 16'd0};
    end
  end

  assign baseline = baseline_sum[31:16];

  // ===========================================================================
  // Restored samples, the partition output register
  // ===========================================================================

  // Bits below the rounding point only carry into the result
  /* verilator lint_off UNUSEDSIGNAL */
  logic [37:0] difference_phase0;
  logic [37:0] difference_phase1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [21:0] rounded_phase0;
  logic [21:0] rounded_phase1;
  logic [11:0] saturated_phase0;
  logic [11:0] saturated_phase1;

  assign difference_phase0 = {{9{corrected_phase0[16]}}, corrected_phase0, 12'd0} - {{2{baseline_sum[35]}}, baseline_sum} + 38'd32768;
  assign difference_phase1 = {{9{corrected_phase1[16]}}, corrected_phase1, 12'd0} - {{2{baseline_sum[35]}}, baseline_sum} + 38'd32768;
  assign rounded_phase0 = difference_phase0[37:16];
  assign rounded_phase1 = difference_phase1[37:16];

  // Saturate to 12 bits
  always_comb begin
    if (rounded_phase0[21:11] == 11'h000 || rounded_phase0[21:11] == 11'h7ff) begin
      saturated_phase0 = rounded_phase0[11:0];
    end else begin
      saturated_phase0 = {rounded_phase0[21], {11{~rounded_phase0[21]}}};
    end
    if (rounded_phase1[21:11] == 11'h000 || rounded_phase1[21:11] == 11'h7ff) begin
      saturated_phase1 = rounded_phase1[11:0];
    end else begin
      saturated_phase1 = {rounded_phase1[21], {11{~rounded_phase1[21]}}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restored <= '0;
      restored_valid <= 1'b0;
      restored_ungained <= '0;
    end else begin
      restored <= {saturated_phase1, saturated_phase0};
      restored_valid <= corrected_valid;
      restored_ungained <= ungained_sum;
    end
  end

  // ===========================================================================
  // Gain update, three edges after the update cycle
  // ===========================================================================

  logic                gain_issue;
  logic                gain_stage_a;
  logic                gain_stage_b;
  logic signed [13:0]  error_sum;
  logic signed [33:0]  error_ungained;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [47:0]  product_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [35:0]  gain_product;
  logic signed [35:0]  gain_step;
  logic [17:0]         step_clipped;
  logic [18:0]         gain_total;
  logic [15:0]         gain_next;
  logic                error_stage_clk;
  logic                product_stage_clk;
  logic                gain_clk;

  assign gain_issue = error_valid & gain_adapt & ~clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_stage_a <= 1'b0;
      gain_stage_b <= 1'b0;
    end else begin
      gain_stage_a <= gain_issue;
      gain_stage_b <= gain_stage_a;
    end
  end

  // Error sum and aligned ungained integrator
  blw_clock_gate u_gate_error_stage (
    .clk         (clk),
    .enable      (gain_issue | in_reset),
    .test_enable (scan_en),
    .gated_clk   (error_stage_clk)
  );

  always_ff @(posedge error_stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_sum <= '0;
      error_ungained <= '0;
    end else begin
      error_sum <= {error_phase0[12], error_phase0} + {error_phase1[12], error_phase1};
      error_ungained <= aligned_ungained;
    end
  end

  // Product, kept from bit 12 up since the step shifts by 12 or more
  assign product_full = error_sum * error_ungained;

  blw_clock_gate u_gate_product_stage (
    .clk         (clk),
    .enable      (gain_stage_a | in_reset),
    .test_enable (scan_en),
    .gated_clk   (product_stage_clk)
  );

  always_ff @(posedge product_stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_product <= '0;
    end else begin
      gain_product <= product_full[47:12];
    end
  end

  // A step beyond 18 bits saturates the gain as the clipped step does, so
  // the sum can stay 19 bits wide.
  assign gain_step = gain_product >>> gain_mu;

  always_comb begin
    if (gain_step[35:17] == {19{1'b0}} || gain_step[35:17] == {19{1'b1}}) begin
      step_clipped = gain_step[17:0];
    end else begin
      step_clipped = {gain_step[35], {17{~gain_step[35]}}};
    end
  end

  assign gain_total = {{3{gain_value[15]}}, gain_value} + {step_clipped[17], step_clipped};

  always_comb begin
    if (gain_total[18:15] == 4'b0000 || gain_total[18:15] == 4'b1111) begin
      gain_next = gain_total[15:0];
    end else begin
      gain_next = {gain_total[18], {15{~gain_total[18]}}};
    end
  end

  blw_clock_gate u_gate_gain (
    .clk         (clk),
    .enable      (gain_stage_b | in_reset),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
    end else begin
      gain <= gain_next;
    end
  end

endmodule
