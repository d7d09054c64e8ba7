// ===========================================================================
// blw_aligner_checks.sv : reset and write counter checks of the aligner
// ===========================================================================

module blw_aligner_checks #(
  parameter int DEPTH = 24
) (
  input logic                       clk,
  input logic                       rst_n,
  input logic [$clog2(DEPTH-1)-1:0] write_index,
  input logic [DEPTH-2:0]           write_select,
  input logic [66:0]                entry [DEPTH-1],
  input logic [66:0]                aligned
);

  localparam int ENTRIES = DEPTH - 1;

  // Registers start from random values, so nothing is judged until a clock
  // edge has seen rst_n low. The checks read the values from before each
  // edge, so in reset they see what the asynchronous reset left.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // ===========================================================================
  // Held in reset
  // ===========================================================================

  always @(posedge clk) begin
    if (reset_seen && !rst_n) begin
      assert (write_index == '0)
        else $error("aligner: write_index is %0d in reset", write_index);
      assert (aligned == '0)
        else $error("aligner: aligned is %h in reset", aligned);
      for (int index = 0; index < ENTRIES; index++) begin
        assert (entry[index] == '0)
          else $error("aligner: entry %0d is %h in reset", index, entry[index]);
      end
    end
  end

  // ===========================================================================
  // Write counter
  // ===========================================================================

  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (write_index < ENTRIES)
        else $error("aligner: write_index is %0d, past entry %0d", write_index, ENTRIES - 1);
      assert ($onehot(write_select) && write_select == ENTRIES'(1) << write_index)
        else $error("aligner: write_select is %h with write_index %0d", write_select, write_index);
    end
  end

endmodule

bind blw_aligner blw_aligner_checks #(
  .DEPTH (DEPTH)
) u_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .write_index  (write_index),
  .write_select (write_select),
  .entry        (entry),
  .aligned      (aligned)
);
