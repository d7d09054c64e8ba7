// ===========================================================================
// sg13g2_slgcp_1.v : two-state model of the kit's scan clock gate
// ===========================================================================

// The kit's Liberty gives this cell as a state table, which the models made
// from Liberty leave out. The latch is open while CLK is low.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
