// ===========================================================================
// RM_IHPSG13_2P_256x32_c2_bm_bist.sv : table SRAM model with fault injection
// ===========================================================================

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  // =========================================================================
  // Instance
  // =========================================================================
  int pair = blw_sram_faults_pkg::PAIR_A;
  int copy = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    pair = blw_sram_faults_pkg::pair_from_path(path);
    copy = blw_sram_faults_pkg::copy_from_path(path);
  end

  // =========================================================================
  // Port selection
  // =========================================================================
  // BIST_EN picks the BIST pins, clock included. An unknown BIST_EN merges
  // both sides bit by bit. DLY has no effect.
  wire        a_clock   = (A_BIST_EN == 1'b1) ? A_BIST_CLK  : A_CLK;
  wire        a_enable  = (A_BIST_EN == 1'b1) ? A_BIST_MEN  : A_MEN;
  wire        a_write   = (A_BIST_EN == 1'b1) ? A_BIST_WEN  : A_WEN;
  wire        a_read    = (A_BIST_EN == 1'b1) ? A_BIST_REN  : A_REN;
  wire [7:0]  a_address = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data    = (A_BIST_EN == 1'b1) ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_mask    = (A_BIST_EN == 1'b1) ? A_BIST_BM   : A_BM;

  wire        b_clock   = (B_BIST_EN == 1'b1) ? B_BIST_CLK  : B_CLK;
  wire        b_enable  = (B_BIST_EN == 1'b1) ? B_BIST_MEN  : B_MEN;
  wire        b_write   = (B_BIST_EN == 1'b1) ? B_BIST_WEN  : B_WEN;
  wire        b_read    = (B_BIST_EN == 1'b1) ? B_BIST_REN  : B_REN;
  wire [7:0]  b_address = (B_BIST_EN == 1'b1) ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data    = (B_BIST_EN == 1'b1) ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_mask    = (B_BIST_EN == 1'b1) ? B_BIST_BM   : B_BM;

  // =========================================================================
  // Array and ports
  // =========================================================================
  // Words and output registers power up unknown. Each port reads the array
  // as it stood before the edge, so a read beside a write of the other port
  // to the same word returns the old word. Two writes of one word at one
  // edge are left to the simulator's order of processes, as in the kit's
  // model, so port B's process stays last, which keeps port B's word in
  // both of the project's simulators.
  logic [31:0] words [0:255];
  logic [31:0] a_out;
  logic [31:0] b_out;

  assign A_DOUT = a_out;
  assign B_DOUT = b_out;

  // Port A
  always @(posedge a_clock) begin : port_a
    logic [7:0]  word_address;
    logic [31:0] stored;
    word_address = blw_sram_faults_pkg::decoded(pair, copy, a_address);
    if (a_enable == 1'b1 && a_write == 1'b1) begin
      stored = blw_sram_faults_pkg::written(pair, copy, word_address, words[word_address],
                                            (words[word_address] & ~a_mask) | (a_data & a_mask));
      words[word_address] <= stored;
      if (a_read == 1'b1) a_out <= stored;
    end else if (a_enable == 1'b1 && a_read == 1'b1) begin
      a_out <= blw_sram_faults_pkg::held(pair, copy, word_address, words[word_address]);
    end
  end

  // Port B
  always @(posedge b_clock) begin : port_b
    logic [7:0]  word_address;
    logic [31:0] stored;
    word_address = blw_sram_faults_pkg::decoded(pair, copy, b_address);
    if (b_enable == 1'b1 && b_write == 1'b1) begin
      stored = blw_sram_faults_pkg::written(pair, copy, word_address, words[word_address],
                                            (words[word_address] & ~b_mask) | (b_data & b_mask));
      words[word_address] <= stored;
      if (b_read == 1'b1) b_out <= stored;
    end else if (b_enable == 1'b1 && b_read == 1'b1) begin
      b_out <= blw_sram_faults_pkg::held(pair, copy, word_address, words[word_address]);
    end
  end

endmodule
