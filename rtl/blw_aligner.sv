// ===========================================================================
// blw_aligner.sv : delay of restored samples to the decisions
// ===========================================================================

module blw_aligner #(
  parameter int DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [23:0] restored,
  input  logic [7:0]  address,
  input  logic [33:0] ungained,
  input  logic        valid,
  output logic [23:0] aligned_restored,
  output logic [7:0]  aligned_address,
  output logic [33:0] aligned_ungained,
  output logic        aligned_valid
);

  localparam int WIDTH       = 67;
  localparam int ENTRIES     = DEPTH - 1;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);

  // Every gate opens while the pair is in reset. A register behind a closed
  // gate is reset only at a falling edge of rst_n, which a reset held low
  // from power-up never has.
  logic in_reset;

  assign in_reset = !rst_n;

  // ===========================================================================
  // Write counter
  // ===========================================================================

  logic [INDEX_WIDTH-1:0] write_index;
  logic [ENTRIES-1:0]     write_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
    end else if (write_index == INDEX_WIDTH'(ENTRIES - 1)) begin
      write_index <= '0;
    end else begin
      write_index <= write_index + 1'b1;
    end
  end

  // ===========================================================================
  // Entries
  // ===========================================================================

  // The entry written in a cycle holds the value written ENTRIES cycles
  // before, which the output register takes at the same edge.
  logic [WIDTH-1:0] write_data;
  logic [WIDTH-1:0] entry [ENTRIES];

  assign write_data = {valid, ungained, address, restored};

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    assign write_select[index] = write_index == INDEX_WIDTH'(index);

    blw_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[index] | in_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= write_data;
      end
    end

    assign entry[index] = data;
  end

  // ===========================================================================
  // Read tree and output register
  // ===========================================================================

  logic [WIDTH-1:0] read_data;
  logic [WIDTH-1:0] aligned;

  always_comb begin
    read_data = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      read_data = read_data | (entry[index] & {WIDTH{write_select[index]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= '0;
    end else begin
      aligned <= read_data;
    end
  end

  assign aligned_restored = aligned[23:0];
  assign aligned_address  = aligned[31:24];
  assign aligned_ungained = aligned[65:32];
  assign aligned_valid    = aligned[66];

endmodule
