// ===========================================================================
// blw_mbist.sv : March C- self-test of both table copies
// ===========================================================================

module blw_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Start, registered at the pin
  input  logic        start,

  // Operations, carried by the request path
  output logic        active,
  output logic        read,
  output logic        write,
  output logic [7:0]  address,
  output logic        data,
  output logic        alternate,

  // Read words, two cycles after the read
  input  logic        word_valid,
  input  logic [31:0] word_c,
  input  logic [31:0] word_u,
  input  logic [7:0]  word_address,

  // Results
  output logic        done,
  output logic [1:0]  fail,
  output logic [7:0]  fail_address,
  output logic        fail_background,
  output logic [2:0]  fail_element
);

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0); alternating columns first, solid last.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       start_pin;
  logic       in_reset;
  logic       launch;
  logic       mbist_clk;

  logic [2:0] element;
  logic       background;
  logic       second;
  logic       gap;
  logic       gap_end;

  assign in_reset = !rst_n;

  // Start pin register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pin <= 1'b0;
    end else begin
      start_pin <= start;
    end
  end

  assign launch = start_pin & ~active;

  blw_clock_gate u_gate_mbist (
    .clk         (clk),
    .enable      (launch | active | in_reset),
    .test_enable (scan_en),
    .gated_clk   (mbist_clk)
  );

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  logic       has_read;
  logic       has_write;
  logic       descending;
  logic       last_address;
  logic       element_end;
  logic       next_descending;
  logic [2:0] next_element;

  assign has_read = element != 3'd0;
  assign has_write = element != LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign element_end = last_address & (second | ~(has_read & has_write));
  assign next_element = element == LAST_ELEMENT ? 3'd0 : element + 3'd1;
  assign next_descending = next_element == 3'd3 || next_element == 3'd4;
  assign gap_end = gap & address == 8'd3;

  assign read = active & ~gap & has_read & ~second;
  assign write = active & ~gap & has_write & (second | ~has_read);
  assign data = element[0];
  assign alternate = ~background;

  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      element <= '0;
      background <= 1'b0;
      address <= '0;
      second <= 1'b0;
      gap <= 1'b0;
    end else if (launch) begin
      active <= 1'b1;
      element <= '0;
      background <= 1'b0;
      address <= '0;
      second <= 1'b0;
      gap <= 1'b0;
    end else if (gap_end) begin
      gap <= 1'b0;
      element <= next_element;
      address <= next_descending ? 8'd255 : 8'd0;
      if (element == LAST_ELEMENT) begin
        background <= 1'b1;
        active <= ~background;
      end
    end else if (gap) begin
      address <= address + 8'd1;
    end else if (element_end) begin
      // Four idle cycles, counted on the address, drain the request path
      // before the next element
      gap <= 1'b1;
      second <= 1'b0;
      address <= '0;
    end else if (has_read & has_write & ~second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      address <= descending ? address - 8'd1 : address + 8'd1;
    end
  end

  // ===========================================================================
  // Compare
  // ===========================================================================

  logic expected;
  logic expected_even;
  logic match_c;
  logic match_u;
  logic mismatch;

  // The element and background cannot change before the last read of an
  // element is compared, because the gap is longer than the read latency.
  assign expected = element == 3'd2 || element == 3'd4;
  assign expected_even = expected ^ ~background;

  function automatic logic word_matches(input logic [31:0] word, input logic even, input logic odd);
    logic [15:0] even_bits;
    logic [15:0] odd_bits;
    for (int k = 0; k < 16; k++) begin
      even_bits[k] = word[2*k];
      odd_bits[k] = word[2*k+1];
    end
    word_matches = (even ? &even_bits : ~|even_bits) & (odd ? &odd_bits : ~|odd_bits);
  endfunction

  assign match_c = word_matches(word_c, expected_even, expected);
  assign match_u = word_matches(word_u, expected_even, expected);
  assign mismatch = word_valid & ~(match_c & match_u);

  // ===========================================================================
  // Results, held until the next run or pair reset
  // ===========================================================================

  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= '0;
      fail_address <= '0;
      fail_background <= 1'b0;
      fail_element <= '0;
    end else if (launch) begin
      done <= 1'b0;
      fail <= '0;
      fail_address <= '0;
      fail_background <= 1'b0;
      fail_element <= '0;
    end else begin
      done <= done | (gap_end & element == LAST_ELEMENT & background);
      fail <= fail | {word_valid & ~match_u, word_valid & ~match_c};
      if (mismatch && fail == 2'b00) begin
        fail_address <= word_address;
        fail_background <= background;
        fail_element <= element;
      end
    end
  end

endmodule
