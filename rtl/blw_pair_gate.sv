// ===========================================================================
// blw_pair_gate.sv : gate enable, wake hold and valid mask
// ===========================================================================

module blw_pair_gate
  import blw_pkg::ALIGN_DEPTH;
(
  input  logic clk,
  input  logic rst_n,
  input  logic relock_rst_n,
  input  logic stop_request,
  input  logic table_in_flight,
  input  logic pair_running,
  output logic stop_synced,
  output logic gate_enable,
  output logic decision_enable,
  output logic output_enable,
  output logic awake
);

  // Edges after a wake that answer samples from before the stop
  localparam int HOLD_EDGES = ALIGN_DEPTH + 4;
  localparam int HOLD_WIDTH = $clog2(HOLD_EDGES + 1);

  logic [HOLD_WIDTH-1:0] hold_count;
  logic [2:0]            run_edges;

  // Crossing, synchroniser: stop request from ref_clk
  blw_sync u_stop_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (stop_request),
    .data_out (stop_synced)
  );

  // Gate enable. A stop waits for the open table requests, so that every
  // request gets its acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= !stop_synced || (gate_enable && table_in_flight);
    end
  end

  // Wake hold, counted in edges that the pair receives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (!gate_enable) begin
      hold_count <= HOLD_WIDTH'(HOLD_EDGES);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  assign decision_enable = hold_count == '0;

  // Edges received since the gate reopened, up to five
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_edges <= 3'd5;
    end else if (!gate_enable) begin
      run_edges <= 3'd0;
    end else if (run_edges != 3'd5) begin
      run_edges <= run_edges + 3'd1;
    end
  end

  assign output_enable = run_edges == 3'd5;

  // Wake status, cleared at once by a clock loss
  always_ff @(posedge clk or negedge relock_rst_n) begin
    if (!relock_rst_n) begin
      awake <= 1'b0;
    end else begin
      awake <= gate_enable && pair_running;
    end
  end

endmodule
