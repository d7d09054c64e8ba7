// ===========================================================================
// blw_pair_table_tb.sv : back-to-back table requests at the partition
// ===========================================================================

`timescale 1ns/1ps

module blw_pair_table_tb;

  localparam int PERIOD    = 8;
  localparam int REQUESTS  = 20000;
  localparam int ACK_DELAY = 4;
  // Requests go to a few addresses, so that a read often follows a write
  // of its own address by one, two or three cycles
  localparam int ADDRESSES = 4;

  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tbl_req = 1'b0;
  logic        tbl_write = 1'b0;
  logic [7:0]  tbl_addr = '0;
  logic [31:0] tbl_wdata = '0;
  wire         tbl_ack;
  wire         tbl_busy;
  wire  [31:0] tbl_rdata;
  wire         sts_clearing;
  wire         sts_idle;
  wire  [23:0] out_sample;
  wire         out_valid;
  wire  [25:0] sts_err_power;
  wire  [15:0] sts_gain;
  wire  [15:0] sts_baseline;
  wire  [3:0]  scan_out;

  // Adaptation off and no decisions, so that every request is served
  blw_pair dut (
    .pclk           (pclk),
    .rst_n          (rst_n),
    .in_sample      (24'd0),
    .in_valid       (1'b0),
    .in_tx          (3'd0),
    .in_dec         (3'd0),
    .in_dec_valid   (1'b0),
    .out_sample     (out_sample),
    .out_valid      (out_valid),
    .reg_tbl_adapt  (1'b0),
    .reg_gain_adapt (1'b0),
    .reg_leak       (4'd8),
    .reg_tbl_mu     (4'd4),
    .reg_gain_mu    (5'd8),
    .reg_mon_window (4'd6),
    .reg_level_p0   (60'd0),
    .reg_level_p1   (60'd0),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (tbl_ack),
    .tbl_busy       (tbl_busy),
    .tbl_rdata      (tbl_rdata),
    .sts_err_power  (sts_err_power),
    .sts_gain       (sts_gain),
    .sts_baseline   (sts_baseline),
    .sts_clearing   (sts_clearing),
    .sts_idle       (sts_idle),
    .reg_mbist_start (1'b0),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2.0) pclk = !pclk;

  // ===========================================================================
  // Table image and expected answers
  // ===========================================================================

  typedef struct packed {
    logic        request;
    logic        write;
    logic [31:0] data;
  } answer_t;

  logic [31:0] image [256];
  answer_t     expected [$];
  int          errors = 0;
  int          answers = 0;
  int          reads = 0;
  int          met [1:3] = '{0, 0, 0};
  int          written_at [256];
  int          cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) $display("pair-table: ERROR at cycle %0d: %s", cycle, text);
  endfunction

  // Answers are checked at each falling edge, in request order
  always @(negedge pclk) begin
    answer_t want;
    if (rst_n) begin
      want = expected.size() > 0 ? expected.pop_front() : '0;
      if (tbl_ack !== want.request)
        fail($sformatf("tbl_ack is %b, expected %b", tbl_ack, want.request));
      if (tbl_busy !== 1'b0)
        fail($sformatf("tbl_busy is %b", tbl_busy));
      if (tbl_rdata !== (want.request && !want.write ? want.data : 32'd0))
        fail($sformatf("tbl_rdata is %08h, expected %08h", tbl_rdata, want.request && !want.write ? want.data : 32'd0));
      if (want.request) answers++;
    end
  end

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (written_at[a]) written_at[a] = -100;

    repeat (4) @(negedge pclk);
    rst_n = 1'b1;

    // Clear of both copies
    while (sts_clearing !== 1'b1) @(negedge pclk);
    while (sts_clearing !== 1'b0) @(negedge pclk);
    foreach (image[a]) image[a] = '0;
    if (sts_idle !== 1'b1) fail("sts_idle is not 1 after the clear");

    // Answers of the cycles before the first request
    for (int k = 0; k < ACK_DELAY; k++) expected.push_back('0);

    for (int n = 0; n < REQUESTS; n++) begin
      answer_t     want;
      bit          request;
      bit          write;
      logic [7:0]  address;
      logic [31:0] data;
      request = $urandom_range(0, 7) != 0;
      write   = $urandom_range(0, 1);
      address = 8'(8'h40 + $urandom_range(0, ADDRESSES - 1) * 8'h35);
      data    = $urandom();
      cycle++;
      tbl_req   = request;
      tbl_write = write;
      tbl_addr  = address;
      tbl_wdata = data;
      want = '0;
      if (request) begin
        want.request = 1'b1;
        want.write   = write;
        if (write) begin
          image[address]      = data;
          written_at[address] = cycle;
        end else begin
          int since;
          since = cycle - written_at[address];
          want.data = image[address];
          reads++;
          if (since >= 1 && since <= 3) met[since]++;
        end
      end
      expected.push_back(want);
      @(negedge pclk);
    end
    tbl_req = 1'b0;
    repeat (ACK_DELAY + 2) begin
      cycle++;
      expected.push_back('0);
      @(negedge pclk);
    end

    // Every word of the image, read back one at a time
    for (int a = 0; a < 256; a++) begin
      answer_t want;
      cycle++;
      tbl_req   = 1'b1;
      tbl_write = 1'b0;
      tbl_addr  = 8'(a);
      want = '{request: 1'b1, write: 1'b0, data: image[a]};
      expected.push_back(want);
      @(negedge pclk);
    end
    tbl_req = 1'b0;
    repeat (ACK_DELAY + 2) begin
      expected.push_back('0);
      @(negedge pclk);
    end

    $display("pair-table: %0d answers, %0d reads, reads one, two and three cycles after a write of their address: %0d %0d %0d",
             answers, reads, met[1], met[2], met[3]);
    if (errors == 0 && met[1] > 0 && met[2] > 0 && met[3] > 0) $display("pair-table: PASS");
    else $display("pair-table: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
