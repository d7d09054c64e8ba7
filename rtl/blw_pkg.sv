// ===========================================================================
// blw_pkg.sv : shared sizes and symbol decoding
// ===========================================================================

package blw_pkg;

  // Aligner depth, decoder latency plus three
  localparam int ALIGN_DEPTH = 28;

  // PAM-5 code to value, invalid codes read as 0
  function automatic logic signed [2:0] symbol_value(input logic [2:0] code);
    logic signed [2:0] value;
    case (code)
      3'b110:  value = -3'sd2;
      3'b111:  value = -3'sd1;
      3'b001:  value = 3'sd1;
      3'b010:  value = 3'sd2;
      default: value = 3'sd0;
    endcase
    return value;
  endfunction

  // PAM-5 code to level index 0 to 4, invalid codes read as 2
  function automatic logic [2:0] symbol_index(input logic [2:0] code);
    logic [2:0] index;
    case (code)
      3'b110:  index = 3'd0;
      3'b111:  index = 3'd1;
      3'b001:  index = 3'd3;
      3'b010:  index = 3'd4;
      default: index = 3'd2;
    endcase
    return index;
  endfunction

endpackage
