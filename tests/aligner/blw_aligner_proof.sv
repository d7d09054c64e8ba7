// ===========================================================================
// blw_aligner_proof.sv : circular aligner against the shift register
// ===========================================================================

module blw_aligner_proof #(
  parameter int DEPTH = 28
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] restored,
  input  logic [7:0]  address,
  input  logic [33:0] ungained,
  input  logic        valid
);

  localparam int WIDTH       = 67;
  localparam int ENTRIES     = DEPTH - 1;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);

  logic checking;

  blw_aligner_proof_env u_env (
    .rst_n    (rst_n),
    .checking (checking)
  );

  // ===========================================================================
  // Both aligners
  // ===========================================================================

  logic [WIDTH-1:0] circular_word;
  logic [WIDTH-1:0] shift_word;

  blw_aligner #(
    .DEPTH (DEPTH)
  ) u_circular (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .restored         (restored),
    .address          (address),
    .ungained         (ungained),
    .valid            (valid),
    .aligned_restored (circular_word[23:0]),
    .aligned_address  (circular_word[31:24]),
    .aligned_ungained (circular_word[65:32]),
    .aligned_valid    (circular_word[66])
  );

  blw_aligner_shift #(
    .DEPTH (DEPTH)
  ) u_shift (
    .clk              (clk),
    .rst_n            (rst_n),
    .restored         (restored),
    .address          (address),
    .ungained         (ungained),
    .valid            (valid),
    .aligned_restored (shift_word[23:0]),
    .aligned_address  (shift_word[31:24]),
    .aligned_ungained (shift_word[65:32]),
    .aligned_valid    (shift_word[66])
  );

  // ===========================================================================
  // Invariant
  // ===========================================================================

  // Bits of the data path never mix, so the invariant is kept for each bit
  // and proved one bit at a time.
  logic [INDEX_WIDTH-1:0] write_index;
  logic                   counter_in_range;

  (* keep *) logic [WIDTH-1:0] invariant;
  (* keep *) logic             invariant_all;

  assign write_index      = u_circular.write_index;
  assign counter_in_range = int'(write_index) < ENTRIES;

  // Stage k of the shift register sits in the entry written k + 1 edges
  // ago, at (write_index - 1 - k) mod ENTRIES. The output register is the
  // last stage, which the ports compare.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    logic [ENTRIES*ENTRIES-1:0] pair_match;

    for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
      for (genvar stage = 0; stage < ENTRIES; stage++) begin : g_stage
        assign pair_match[index*ENTRIES + stage] =
            write_index != INDEX_WIDTH'((index + 1 + stage) % ENTRIES)
            || u_circular.g_entry[index].data[bit_index] == u_shift.stage[stage][bit_index];
      end
    end

    assign invariant[bit_index] = !checking
                               || (circular_word[bit_index] == shift_word[bit_index]
                                   && counter_in_range
                                   && &pair_match);

    always_comb begin
      assert (invariant[bit_index]);
    end
  end

  assign invariant_all = &invariant;

endmodule
