// ===========================================================================
// blw_table_ram.sv : two-port 256x32 table SRAM
// ===========================================================================

module blw_table_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data
);

  logic        read_active;
  logic        write_active;
  logic [31:0] unused_port_b_data;

  // Scan mode keeps both ports idle so that shift never touches the array
  assign read_active = read_enable & ~scan_mode;
  assign write_active = write_enable & ~scan_mode;

  // Port A reads, port B writes
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_active),
    .A_WEN       (1'b0),
    .A_REN       (read_active),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_active),
    .B_WEN       (write_active),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_port_b_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // The macro has no collision handling, so the canceller must never read
  // an address on port A at the edge that writes it on port B. The check is
  // off in reset, where the driving registers may not have cleared yet.
  /* verilator lint_off SYNCASYNCNET */
  no_read_during_write: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(read_active && write_active && (read_address == write_address))
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
