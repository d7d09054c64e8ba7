// ===========================================================================
// blw_response_capture.sv : cfg_clk side of the response handshake
// ===========================================================================

module blw_response_capture (
  input  logic        clk,
  input  logic        rst_n,

  // From dsp_clk, held from the toggle until it is taken
  input  logic        response_toggle,
  input  logic [3:0]  response_tag,
  input  logic        response_busy,
  input  logic [31:0] response_data,
  output logic        response_taken,

  // To the decoder, one cycle per response
  output logic        captured_valid,
  output logic [3:0]  captured_tag,
  output logic        captured_busy,
  output logic [31:0] captured_data
);

  logic toggle_synced;
  logic arrived;

  // Crossing, synchroniser: response toggle from dsp_clk
  blw_sync u_response_toggle_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (response_toggle),
    .data_out (toggle_synced)
  );

  assign arrived = toggle_synced != response_taken;

  // Crossing, qualified: the held response is sampled once the toggle has
  // passed the synchronizer. Every response is taken, whatever the decoder
  // is doing, so the dsp_clk side never waits on a decoder in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_taken <= 1'b0;
      captured_valid <= 1'b0;
      captured_tag   <= 4'd0;
      captured_busy  <= 1'b0;
      captured_data  <= 32'd0;
    end else begin
      response_taken <= toggle_synced;
      captured_valid <= arrived;
      if (arrived) begin
        captured_tag  <= response_tag;
        captured_busy <= response_busy;
        captured_data <= response_data;
      end
    end
  end

endmodule
