// ===========================================================================
// blw_aligner_shift.sv : release 1.3 aligner, kept as the reference
// ===========================================================================

module blw_aligner_shift #(
  parameter int DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] restored,
  input  logic [7:0]  address,
  input  logic [33:0] ungained,
  input  logic        valid,
  output logic [23:0] aligned_restored,
  output logic [7:0]  aligned_address,
  output logic [33:0] aligned_ungained,
  output logic        aligned_valid
);

  localparam int WIDTH = 67;

  logic [WIDTH-1:0] stage [DEPTH];

  // Shifts every cycle, valid or not
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        stage[index] <= '0;
      end
    end else begin
      stage[0] <= {valid, ungained, address, restored};
      for (int index = 1; index < DEPTH; index++) begin
        stage[index] <= stage[index-1];
      end
    end
  end

  assign aligned_restored = stage[DEPTH-1][23:0];
  assign aligned_address = stage[DEPTH-1][31:24];
  assign aligned_ungained = stage[DEPTH-1][65:32];
  assign aligned_valid = stage[DEPTH-1][66];

endmodule
