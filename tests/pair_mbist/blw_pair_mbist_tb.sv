// ===========================================================================
// blw_pair_mbist_tb.sv : self-test started during and after the clear
// ===========================================================================

`timescale 1ns/1ps

module blw_pair_mbist_tb;

  localparam int CLEAR_FIRST   = 1;
  localparam int CLEAR_LAST    = 256;
  localparam int RUNNING_FIRST = 2;
  localparam int RUNNING_LAST  = 5169;
  localparam int DONE_FIRST    = 5170;
  localparam int READ_FIRST    = DONE_FIRST + 2;
  localparam int WORDS         = 256;
  localparam int ACK_DELAY     = 4;
  localparam int CASE_CYCLES   = READ_FIRST + WORDS + ACK_DELAY + 4;
  localparam int FIXED_STARTS  = 14;
  localparam int RANDOM_STARTS = 3;
  localparam int READ_STARTS   = 2;
  localparam int CASES         = FIXED_STARTS + RANDOM_STARTS + 2 * READ_STARTS;
  localparam int CASE_REPORTS  = 3;

  // Start cycles, counted from the release of the pair reset
  localparam int STARTS [FIXED_STARTS] = '{0, 1, 2, 5, 50, 100, 200, 249, 250, 251, 255, 256, 257, 300};

  // Starts after the clear that meet a served table read made one cycle
  // before the start or in its cycle. The read is still in stage B in the
  // first two running cycles, where the self-test must not take it for one
  // of its own reads.
  localparam int AFTER_CLEAR [READ_STARTS] = '{257, 300};

  // ===========================================================================
  // Pins
  // ===========================================================================

  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] in_sample = '0;
  logic        in_valid = 1'b0;
  logic [2:0]  in_tx = '0;
  logic [2:0]  in_dec = '0;
  logic        in_dec_valid = 1'b0;
  logic        tbl_req = 1'b0;
  logic [7:0]  tbl_addr = '0;
  logic        reg_mbist_start = 1'b0;
  wire  [23:0] out_sample;
  wire         out_valid;
  wire         tbl_ack;
  wire         tbl_busy;
  wire  [31:0] tbl_rdata;
  wire  [25:0] sts_err_power;
  wire  [15:0] sts_gain;
  wire  [15:0] sts_baseline;
  wire         sts_clearing;
  wire         sts_idle;
  wire         sts_mbist_running;
  wire         sts_mbist_done;
  wire  [1:0]  sts_mbist_fail;
  wire  [7:0]  sts_mbist_address;
  wire         sts_mbist_background;
  wire  [2:0]  sts_mbist_element;
  wire  [3:0]  scan_out;

  // Adaptation off, so that the table requests after a run are served
  blw_pair dut (
    .pclk                 (pclk),
    .rst_n                (rst_n),
    .in_sample            (in_sample),
    .in_valid             (in_valid),
    .in_tx                (in_tx),
    .in_dec               (in_dec),
    .in_dec_valid         (in_dec_valid),
    .out_sample           (out_sample),
    .out_valid            (out_valid),
    .reg_tbl_adapt        (1'b0),
    .reg_gain_adapt       (1'b0),
    .reg_leak             (4'd8),
    .reg_tbl_mu           (4'd4),
    .reg_gain_mu          (5'd8),
    .reg_mon_window       (4'd0),
    .reg_level_p0         (60'h400_200_000_E00_C00),
    .reg_level_p1         (60'h400_200_000_E00_C00),
    .tbl_req              (tbl_req),
    .tbl_write            (1'b0),
    .tbl_addr             (tbl_addr),
    .tbl_wdata            (32'd0),
    .tbl_ack              (tbl_ack),
    .tbl_busy             (tbl_busy),
    .tbl_rdata            (tbl_rdata),
    .sts_err_power        (sts_err_power),
    .sts_gain             (sts_gain),
    .sts_baseline         (sts_baseline),
    .sts_clearing         (sts_clearing),
    .sts_idle             (sts_idle),
    .reg_mbist_start      (reg_mbist_start),
    .sts_mbist_running    (sts_mbist_running),
    .sts_mbist_done       (sts_mbist_done),
    .sts_mbist_fail       (sts_mbist_fail),
    .sts_mbist_address    (sts_mbist_address),
    .sts_mbist_background (sts_mbist_background),
    .sts_mbist_element    (sts_mbist_element),
    .scan_en              (1'b0),
    .scan_mode            (1'b0),
    .scan_in              (4'd0),
    .scan_out             (scan_out)
  );

  // ===========================================================================
  // Clock and watchdog
  // ===========================================================================

  real period = 8.0;

  initial begin
    real period_ns;
    period_ns = 0.0;
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns > 0.0) period = period_ns;
    forever #(period / 2.0) pclk = !pclk;
  end

  initial begin
    #1;
    #((CASES + 1) * (CASE_CYCLES + 20) * period);
    $display("pair-mbist: ERROR watchdog, the run did not end");
    $display("BENCH FAIL");
    $finish;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  int    errors = 0;
  int    case_errors = 0;
  int    start = 0;
  bit    read_placed = 1'b0;
  int    read_offset = 0;
  int    read_address = 0;
  int    cycle = 0;
  int    zero_words = 0;
  int    failed_cases = 0;
  string first_error = "";

  function automatic void fail(string text);
    errors++;
    case_errors++;
    if (case_errors == 1) first_error = $sformatf("cycle %0d: %s", cycle, text);
    if (case_errors <= CASE_REPORTS) $display("pair-mbist: ERROR start %0d, cycle %0d: %s", start, cycle, text);
  endfunction

  function automatic string results();
    return $sformatf("sts_mbist_fail is %0d (address %0d, background %0d, element %0d)",
                     sts_mbist_fail, sts_mbist_address, sts_mbist_background, sts_mbist_element);
  endfunction

  // Outputs of a pair in reset
  function automatic void check_reset();
    if (sts_clearing !== 1'b0) fail($sformatf("sts_clearing is %b in reset", sts_clearing));
    if (sts_mbist_running !== 1'b0) fail($sformatf("sts_mbist_running is %b in reset", sts_mbist_running));
    if (sts_mbist_done !== 1'b0) fail($sformatf("sts_mbist_done is %b in reset", sts_mbist_done));
    if ({sts_mbist_fail, sts_mbist_address, sts_mbist_background, sts_mbist_element} !== '0)
      fail({results(), " in reset"});
    if (tbl_ack !== 1'b0) fail($sformatf("tbl_ack is %b in reset", tbl_ack));
  endfunction

  // The result fields are 0 in every cycle, because the macros are fault-free.
  // A passing run also leaves both copies at 0: element 5 of the solid
  // background reads 0x0000_0000 from both copies at every address after
  // their last write, so sts_mbist_fail at 0 shows copy C at 0 as well, and
  // only copy U, the one that table requests read, is read back.
  function automatic void check_cycle(bit read_made);
    logic clearing;
    logic running;
    logic done;
    clearing = cycle >= CLEAR_FIRST && cycle <= CLEAR_LAST;
    running = cycle >= start + RUNNING_FIRST && cycle <= start + RUNNING_LAST;
    done = cycle >= start + DONE_FIRST;
    if (sts_clearing !== clearing) fail($sformatf("sts_clearing is %b, expected %b", sts_clearing, clearing));
    if (sts_mbist_running !== running)
      fail($sformatf("sts_mbist_running is %b, expected %b", sts_mbist_running, running));
    if (sts_mbist_done !== done) fail($sformatf("sts_mbist_done is %b, expected %b", sts_mbist_done, done));
    if ({sts_mbist_fail, sts_mbist_address, sts_mbist_background, sts_mbist_element} !== '0)
      fail({results(), ", expected 0"});
    if (tbl_ack !== read_made) fail($sformatf("tbl_ack is %b, expected %b", tbl_ack, read_made));
    if (tbl_busy !== 1'b0) fail($sformatf("tbl_busy is %b", tbl_busy));
    if (tbl_rdata !== 32'd0) fail($sformatf("tbl_rdata is %08h, expected 00000000", tbl_rdata));
    if (read_made && tbl_ack === 1'b1 && tbl_busy === 1'b0 && tbl_rdata === 32'd0) zero_words++;
  endfunction

  // ===========================================================================
  // Sample traffic
  // ===========================================================================

  // Samples and decisions keep running through the clear and the run
  function automatic logic [2:0] random_symbol();
    logic [2:0] codes [5] = '{3'b110, 3'b111, 3'b000, 3'b001, 3'b010};
    return codes[$urandom_range(4)];
  endfunction

  task automatic drive_traffic();
    in_sample    = 24'($urandom());
    in_valid     = $urandom_range(7) != 0;
    in_tx        = random_symbol();
    in_dec       = random_symbol();
    in_dec_valid = $urandom_range(7) != 0;
  endtask

  // ===========================================================================
  // One case: pair reset, start in cycle start, run, read-back of copy U
  // ===========================================================================

  task automatic run_case(input int reset_cycles);
    int    read_cycle [$];
    int    reads;
    string placed;
    case_errors = 0;
    zero_words = 0;
    first_error = "";
    read_cycle = {};

    // Pair reset, checked from the second edge in reset on
    rst_n = 1'b0;
    reg_mbist_start = 1'b0;
    tbl_req = 1'b0;
    for (int k = 0; k < reset_cycles; k++) begin
      @(negedge pclk);
      drive_traffic();
      if (k >= 2) check_reset();
    end

    // The edge before this falling edge stands for edge 0, at which the
    // top's reset register releases the pair.
    @(negedge pclk);
    rst_n = 1'b1;
    for (cycle = 0; cycle < start + CASE_CYCLES; cycle++) begin
      int read_index;
      if (cycle > 0) @(negedge pclk);
      check_cycle(read_cycle.size() > 0 && read_cycle[0] == cycle - ACK_DELAY);
      if (read_cycle.size() > 0 && read_cycle[0] == cycle - ACK_DELAY) void'(read_cycle.pop_front());

      reg_mbist_start = cycle == start;
      read_index = cycle - start - READ_FIRST;
      tbl_req = read_index >= 0 && read_index < WORDS;
      tbl_addr = 8'(read_index);
      if (read_placed && cycle == start + read_offset) begin
        tbl_req = 1'b1;
        tbl_addr = 8'(read_address);
      end
      if (tbl_req) read_cycle.push_back(cycle);
      drive_traffic();
    end

    reads = read_placed ? WORDS + 1 : WORDS;
    placed = !read_placed ? "" :
             $sformatf("table read of word %0d in cycle %0d, ", read_address, start + read_offset);
    if (zero_words != reads) fail($sformatf("%0d of %0d reads of copy U gave 0", zero_words, reads));
    if (case_errors == 0) begin
      $display("pair-mbist: start %0d: %srunning %0d to %0d, done from %0d, no fault found, clearing 1 in 1 to 256, %0d reads of copy U gave 0: pass",
               start, placed, start + RUNNING_FIRST, start + RUNNING_LAST, start + DONE_FIRST, zero_words);
    end else begin
      failed_cases++;
      $display("pair-mbist: start %0d: FAIL, %s%0d errors, first at %s", start, placed, case_errors, first_error);
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    int seed;
    int starts [$];
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    foreach (STARTS[k]) starts.push_back(STARTS[k]);
    for (int k = 0; k < RANDOM_STARTS; k++) starts.push_back($urandom_range(300));

    foreach (starts[k]) begin
      start = starts[k];
      run_case($urandom_range(4, 7));
    end

    // Served table reads at the start
    foreach (AFTER_CLEAR[k]) begin
      for (int offset = -1; offset <= 0; offset++) begin
        start = AFTER_CLEAR[k];
        read_placed = 1'b1;
        read_offset = offset;
        read_address = $urandom_range(255);
        run_case($urandom_range(4, 7));
        starts.push_back(start);
      end
    end
    read_placed = 1'b0;

    $display("pair-mbist: seed %0d, %0d starts, %0d failed, %0d errors", seed, starts.size(), failed_cases, errors);
    if (errors == 0) begin
      $display("pair-mbist: PASS");
      $display("BENCH PASS");
    end else begin
      $display("pair-mbist: FAIL");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
