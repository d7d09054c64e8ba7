// ===========================================================================
// blw_gate_model_tb.sv : project clock gate model against the kit's
// ===========================================================================

`timescale 1ns/1ps

module blw_gate_model_tb;

  // Moves of one sequence after its start, and the kinds of move: 0 turns
  // the clock over, 1 to 3 give GATE and SCE a new value with the clock
  // held. The enable never changes at a clock edge, as setup and hold
  // guarantee in silicon.
  localparam int MOVES  = 8;
  localparam int KINDS  = 4;
  localparam int STARTS = 4;

  logic clk = 1'b1;
  logic gate = 1'b0;
  logic sce = 1'b0;
  wire  kit_gclk;
  wire  own_gclk;

  sg13g2_slgcp_1 u_kit (
    .GCLK (kit_gclk),
    .GATE (gate),
    .CLK  (clk),
    .SCE  (sce)
  );

  blw_gate_model_own u_own (
    .GCLK (own_gclk),
    .GATE (gate),
    .CLK  (clk),
    .SCE  (sce)
  );

  // Rising edges of each gated clock, glitches included
  int kit_edges = 0;
  int own_edges = 0;

  always @(posedge kit_gclk) kit_edges++;
  always @(posedge own_gclk) own_edges++;

  int     mismatches = 0;
  longint compared = 0;
  longint sequences = 0;
  longint gated_edges = 0;
  longint high_changes = 0;
  longint low_changes = 0;
  longint stopped = 0;
  longint unknown = 0;

  task automatic report(int start, int moves [MOVES], int step, string what);
    string text;
    text = $sformatf("start GATE %0d SCE %0d, moves", start[1], start[0]);
    for (int m = 0; m < MOVES; m++) text = {text, $sformatf(" %0d", moves[m])};
    mismatches++;
    if (mismatches <= 10)
      $display("gate-model: mismatch after move %0d (%s): kit GCLK %b, project GCLK %b, %s", step, text,
               kit_gclk, own_gclk, what);
  endtask

  initial begin
    int moves [MOVES];

    // Power-up, before the latch has ever opened
    #1;
    compared++;
    if (kit_gclk !== own_gclk) begin
      mismatches++;
      $display("gate-model: mismatch at power-up: kit GCLK %b, project GCLK %b", kit_gclk, own_gclk);
    end

    for (int start = 0; start < STARTS; start++) begin
      for (int index = 0; index < KINDS ** MOVES; index++) begin
        int code;
        int kit_before;
        int own_before;
        bit toggled;

        // Start: clock low, so that both latches take GATE | SCE
        clk  = 1'b0;
        #1;
        gate = start[1];
        sce  = start[0];
        #1;
        kit_before = kit_edges;
        own_before = own_edges;
        toggled    = 1'b0;
        code       = index;

        for (int m = 0; m < MOVES; m++) begin
          moves[m] = code % KINDS;
          code     = code / KINDS;
        end

        for (int m = 0; m < MOVES; m++) begin
          logic [1:0] enables;
          enables = {gate, sce};
          if (moves[m] == 0) begin
            clk = !clk;
            toggled = 1'b1;
          end else begin
            enables = enables ^ 2'(moves[m]);
            if (clk) high_changes++;
            else low_changes++;
            gate = enables[1];
            sce  = enables[0];
          end
          #1;
          compared++;
          if ($isunknown(kit_gclk)) unknown++;
          if (kit_gclk !== own_gclk) report(start, moves, m, "levels differ");
        end

        if (kit_edges - kit_before != own_edges - own_before)
          report(start, moves, MOVES - 1, $sformatf("%0d rising edges against %0d", kit_edges - kit_before,
                                                    own_edges - own_before));
        gated_edges += kit_edges - kit_before;
        if (!toggled) stopped++;
        sequences++;
      end
    end

    $display("gate-model: %0d sequences of %0d moves from %0d starts, %0d levels compared", sequences, MOVES,
             STARTS, compared);
    $display("gate-model: %0d enable changes with the clock high and %0d with it low, %0d sequences without a clock edge",
             high_changes, low_changes, stopped);
    $display("gate-model: %0d rising edges of the gated clock, %0d unknown levels of the kit's cell, %0d mismatches",
             gated_edges, unknown, mismatches);
    if (mismatches == 0 && unknown == 0 && sequences == STARTS * KINDS ** MOVES && stopped > 0 && gated_edges > 0)
      $display("gate-model: PASS");
    else $display("gate-model: FAIL");
    $finish;
  end

endmodule
