// ===========================================================================
// blw_aligner_proof_env.sv : first reset of the aligner proof
// ===========================================================================

module blw_aligner_proof_env (
  input  logic rst_n,
  output logic checking
);

  // Both aligners start from arbitrary contents, so they are compared only
  // from the first step with the reset asserted.
  logic reset_seen;

  always @($global_clock) begin
    reset_seen <= reset_seen | !rst_n;
  end

  assign checking = reset_seen | !rst_n;

endmodule
