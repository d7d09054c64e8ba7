// ===========================================================================
// blw_reset_mux.sv : reset pin replaces a driven reset in scan
// ===========================================================================

module blw_reset_mux (
  input  logic scan_mode,
  input  logic functional_rst_n,
  input  logic pin_rst_n,
  output logic rst_n
);

  sg13g2_mux2_1 u_cell (
    .A0 (functional_rst_n),
    .A1 (pin_rst_n),
    .S  (scan_mode),
    .X  (rst_n)
  );

endmodule
