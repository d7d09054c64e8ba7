// ===========================================================================
// blw_aligner_tb.sv : circular aligner against the shift register
// ===========================================================================

`timescale 1ns/1ps

module blw_aligner_tb;

  parameter int DEPTH = 28;

  localparam int WIDTH  = 67;
  localparam int PERIOD = 8;

  // rst_n starts low without an edge, as after power-up with the reset held
  logic             clk   = 1'b0;
  logic             rst_n = 1'b0;
  logic [WIDTH-1:0] word  = '0;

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
    .restored         (word[23:0]),
    .address          (word[31:24]),
    .ungained         (word[65:32]),
    .valid            (word[66]),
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
    .restored         (word[23:0]),
    .address          (word[31:24]),
    .ungained         (word[65:32]),
    .valid            (word[66]),
    .aligned_restored (shift_word[23:0]),
    .aligned_address  (shift_word[31:24]),
    .aligned_ungained (shift_word[65:32]),
    .aligned_valid    (shift_word[66])
  );

  // ===========================================================================
  // Random word
  // ===========================================================================

  function automatic logic [WIDTH-1:0] random_word();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  // ===========================================================================
  // Run
  // ===========================================================================

  int unsigned steps          = 200000;
  int unsigned seed           = 0;
  bit          start_in_reset = 1'b0;

  // Clock and reset state
  int unsigned phase          = 0;
  int unsigned stop_left      = 0;
  int unsigned reset_left     = 0;
  int unsigned reset_edges    = 0;
  bit          checking       = 1'b0;
  bit          rising;

  // Counts
  int unsigned edges          = 0;
  int unsigned data_edges     = 0;
  int unsigned mismatches     = 0;
  int unsigned start_differs  = 0;
  int unsigned resets         = 0;
  int unsigned resets_on_edge = 0;
  int unsigned stops          = 0;
  int unsigned stop_resets    = 0;
  int unsigned stop_releases  = 0;

  initial begin
    void'($value$plusargs("steps=%d", steps));
    void'($value$plusargs("seed=%d", seed));
    start_in_reset = $test$plusargs("start_in_reset");

    // A held reset is released after the clock has run 16 cycles or more.
    if (start_in_reset) begin
      reset_left = 1;
      resets     = 1;
    end else begin
      rst_n = 1'b1;
    end

    for (int unsigned step = 0; step < steps; step++) begin

      // Clock, unless stopped
      if (stop_left > 0) begin
        stop_left--;
      end else if ($urandom_range(2999) == 0) begin
        stop_left = $urandom_range(400, 1);
        stops++;
      end else begin
        phase = (phase + 1) % PERIOD;
      end
      rising = !clk && phase >= PERIOD / 2;
      clk    = phase >= PERIOD / 2;

      // Reset asserted at any step, released off the rising edge
      if (rst_n && $urandom_range(3999) == 0) begin
        rst_n       = 1'b0;
        reset_left  = $urandom_range(300, 1);
        reset_edges = 0;
        resets++;
        if (rising) resets_on_edge++;
        if (stop_left > 0) stop_resets++;
      end else if (!rst_n) begin
        if (rising) reset_edges++;
        if (reset_left > 0) reset_left--;
        if (start_in_reset && resets == 1 && reset_edges < 16) reset_left = 1;
        if (reset_left == 0 && !rising) begin
          rst_n = 1'b1;
          if (stop_left > 0) stop_releases++;
        end
      end

      // Input word, never on a rising edge
      if (!rising && $urandom_range(1) == 0) begin
        word = random_word();
      end

      // The shift register clears on a falling rst_n or on a rising clk in
      // reset, and both are compared from then on.
      if (!rst_n && (rising || !start_in_reset || resets > 1)) checking = 1'b1;

      #1;

      if (!checking && circular_word != shift_word) start_differs++;

      if (checking) begin
        if (rising) begin
          edges++;
          if (shift_word != '0) data_edges++;
        end
        if (circular_word !== shift_word) begin
          mismatches++;
          if (mismatches <= 5) begin
            $display("aligner-tb: mismatch at %0d ns: circular %h, shift %h, rst_n %b",
                     $time, circular_word, shift_word, rst_n);
          end
        end
      end
    end

    $display("aligner-tb: %0d edges compared, %0d with data, %0d resets (%0d on a rising edge, %0d in a stop), %0d stops (%0d releases in a stop)",
             edges, data_edges, resets, resets_on_edge, stop_resets, stops, stop_releases);
    $display("aligner-tb: outputs differed in %0d ns before the first reset", start_differs);
    if (mismatches > 0) begin
      $display("aligner-tb: FAIL depth %0d seed %0d: %0d mismatches", DEPTH, seed, mismatches);
    end else if (edges < 1000 || data_edges == 0) begin
      $display("aligner-tb: FAIL depth %0d seed %0d: too few edges with data compared", DEPTH, seed);
    end else begin
      $display("aligner-tb: PASS depth %0d seed %0d", DEPTH, seed);
    end
    $finish;
  end

endmodule
