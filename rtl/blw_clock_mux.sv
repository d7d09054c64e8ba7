// ===========================================================================
// blw_clock_mux.sv : scan clock selection at a clock root
// ===========================================================================

module blw_clock_mux (
  input  logic scan_mode,
  input  logic functional_clk,
  input  logic scan_clk,
  output logic clk
);

  sg13g2_mux2_1 u_cell (
    .A0 (functional_clk),
    .A1 (scan_clk),
    .S  (scan_mode),
    .X  (clk)
  );

endmodule
