// ===========================================================================
// blw_tag_tear_tb.sv : cfg_rst_n against the packet tag register
// ===========================================================================

`timescale 1ns/1ps

module blw_tag_tear_tb;

  localparam realtime DSP_HALF      = 4.0;
  localparam realtime CFG_HALF      = 10.0;
  localparam realtime REF_HALF      = 20.0;
  localparam realtime CFG_PERIOD    = 2 * CFG_HALF;
  localparam realtime SETTLE        = 0.1;
  localparam int      RESPONSE_WAIT = 400;
  localparam int      MAX_REPORTS   = 20;

  // Times from the fall of cfg_rst_n to the next cfg_clk edge
  localparam realtime OFFSETS [4] = '{0.2, 1.0, 4.0, 9.0};

  // CTRL of pair b, read back by packet Q
  localparam logic [7:0]  CTRL_B     = 8'h40;
  localparam logic [7:0]  PARAM_A    = 8'h01;
  localparam logic [31:0] CTRL_VALUE = 32'h0000_0001;

  // Decoder states, as the decoder encodes them
  localparam logic [2:0] CLOSE = 3'd2;
  localparam logic [2:0] WAIT  = 3'd3;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic        dsp_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        ref_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [95:0] rx_sample = '0;
  logic        rx_valid = 1'b0;
  logic [11:0] tx_symbol = '0;
  logic [11:0] dec_symbol = '0;
  logic        dec_valid = 1'b0;
  wire  [95:0] out_sample;
  wire  [3:0]  out_valid;
  logic [7:0]  cfg_in_data = '0;
  logic        cfg_in_valid = 1'b0;
  logic        cfg_in_start = 1'b0;
  logic        cfg_in_end = 1'b0;
  wire  [7:0]  cfg_out_data;
  wire         cfg_out_valid;
  wire         cfg_out_start;
  wire         cfg_out_end;
  logic [3:0]  pwr_stop = '0;
  logic        pwr_lpi = 1'b0;
  wire  [3:0]  pwr_awake;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  blw_top dut (
    .dsp_clk       (dsp_clk),
    .cfg_clk       (cfg_clk),
    .ref_clk       (ref_clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .rx_sample     (rx_sample),
    .rx_valid      (rx_valid),
    .tx_symbol     (tx_symbol),
    .dec_symbol    (dec_symbol),
    .dec_valid     (dec_valid),
    .out_sample    (out_sample),
    .out_valid     (out_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_start  (cfg_in_start),
    .cfg_in_end    (cfg_in_end),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_start (cfg_out_start),
    .cfg_out_end   (cfg_out_end),
    .pwr_stop      (pwr_stop),
    .pwr_lpi       (pwr_lpi),
    .pwr_awake     (pwr_awake),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    #1.3;
    forever #DSP_HALF dsp_clk = ~dsp_clk;
  end

  initial begin
    #2.9;
    forever #CFG_HALF cfg_clk = ~cfg_clk;
  end

  initial begin
    #5.1;
    forever #REF_HALF ref_clk = ~ref_clk;
  end

  always #20.0 scan_clk = ~scan_clk;

  initial begin
    #2ms;
    $display("tag-tear: ERROR watchdog, the run did not end");
    $display("tag-tear: FAIL");
    $finish;
  end

  // ===========================================================================
  // Responses at the pins
  // ===========================================================================

  logic        watching = 1'b0;
  logic [55:0] responses [$];
  logic [7:0]  response_bytes [$];
  int          unknowns = 0;
  int          reports = 0;

  function automatic void report(string text);
    reports++;
    if (reports <= MAX_REPORTS) $display("tag-tear: ERROR at %0t: %s", $realtime, text);
  endfunction

  // Bytes are read in the middle of each cfg_clk cycle. A response of the
  // wrong length is kept with its bytes, so that the check shows it.
  always @(negedge cfg_clk) begin
    if (watching) begin
      if ($isunknown({cfg_out_valid, cfg_out_start, cfg_out_end, cfg_out_data})) begin
        unknowns++;
        report($sformatf("cfg_out unknown: valid %b, start %b, end %b, data %h",
                         cfg_out_valid, cfg_out_start, cfg_out_end, cfg_out_data));
      end else if (cfg_out_valid) begin
        if (cfg_out_start) response_bytes = {};
        response_bytes.push_back(cfg_out_data);
        if (cfg_out_end) begin
          logic [55:0] packed_bytes;
          packed_bytes = '0;
          foreach (response_bytes[k]) packed_bytes = {packed_bytes[47:0], response_bytes[k]};
          if (response_bytes.size() != 7) report($sformatf("response of %0d bytes", response_bytes.size()));
          responses.push_back(packed_bytes);
          response_bytes = {};
        end
      end
    end
  end

  function automatic string bytes_text(logic [55:0] bytes);
    return $sformatf("%h %h %h %h %h %h %h", bytes[55:48], bytes[47:40], bytes[39:32],
                     bytes[31:24], bytes[23:16], bytes[15:8], bytes[7:0]);
  endfunction

  // ===========================================================================
  // Packets
  // ===========================================================================

  task automatic send_packet(input logic [7:0] bytes []);
    foreach (bytes[index]) begin
      @(negedge cfg_clk);
      cfg_in_data  = bytes[index];
      cfg_in_valid = 1'b1;
      cfg_in_start = index == 0;
      cfg_in_end   = index == bytes.size() - 1;
    end
    @(negedge cfg_clk);
    cfg_in_data  = '0;
    cfg_in_valid = 1'b0;
    cfg_in_start = 1'b0;
    cfg_in_end   = 1'b0;
  endtask

  task automatic wait_responses(input int count);
    for (int k = 0; k < RESPONSE_WAIT && responses.size() < count; k++) @(negedge cfg_clk);
  endtask

  task automatic wait_state(input logic [2:0] state, output bit found);
    found = 1'b0;
    for (int k = 0; k < RESPONSE_WAIT && !found; k++) begin
      @(negedge cfg_clk);
      found = 3'(dut.u_cfg_decoder.state) == state;
    end
  endtask

  // ===========================================================================
  // Checker: torn tag inputs
  // ===========================================================================

  // The tag register is reset by rst_n only, so its inputs must not move
  // when cfg_rst_n clears the decoder between two edges. Silicon can load
  // each moved bit as either value at the next edge, which a zero-delay
  // simulation never shows, so every bit that moved is forced unknown across
  // that edge and then released, where the register keeps it until it loads
  // again. The inputs are read again SETTLE after the fall, when the
  // decoder's reset and every process it wakes have settled.
  logic [3:0] tag_before = '0;
  logic [3:0] tag_after = '0;
  logic [3:0] tag_moved = '0;
  logic [3:0] tag_torn = '0;

  task automatic drop_decoder_reset(input realtime edge_time, input realtime offset);
    #(edge_time - offset - $realtime);
    tag_before = dut.u_cfg_decoder.next_tag_d;
    cfg_rst_n = 1'b0;
    #(SETTLE);
    tag_after = dut.u_cfg_decoder.next_tag_d;
    for (int k = 0; k < 4; k++) begin
      tag_moved[k] = tag_before[k] !== tag_after[k];
      tag_torn[k] = tag_moved[k] ? 1'bx : tag_after[k];
    end
    if (tag_moved != 4'b0000) begin
      force dut.u_cfg_decoder.next_tag = tag_torn;
      @(posedge cfg_clk);
      #(SETTLE);
      release dut.u_cfg_decoder.next_tag;
    end else begin
      @(posedge cfg_clk);
    end
  endtask

  function automatic string moved_text();
    string text;
    text = "";
    for (int k = 3; k >= 0; k--) begin
      if (tag_moved[k]) text = {text, text == "" ? "" : " ", $sformatf("%0d", k)};
    end
    if (text == "") return "no bit moved";
    return {$countones(tag_moved) == 1 ? "bit " : "bits ", text, " taken as unknown"};
  endfunction

  // A torn load can give any mix of the old and new value in the moved bits
  function automatic bit torn_can_be(logic [3:0] tag);
    return ((tag ^ tag_after) & ~tag_moved) == 4'b0000;
  endfunction

  // ===========================================================================
  // Scenario
  // ===========================================================================

  int scenarios = 0;
  int failed = 0;

  // Packet P (READ of PARAM) waits for its answer with the decoder in
  // state_wanted, as seen in cycle n+1. With start_byte set, a start byte
  // is at the pins in cycle n, which the decoder ignores. cfg_rst_n falls
  // offset before edge n+2, and packet Q (READ of CTRL) follows its release.
  task automatic run_scenario(input logic [2:0] state_wanted, input int delay, input bit start_byte,
                              input realtime offset, input int writes);
    logic [3:0]  tag_p;
    logic [3:0]  tag_q;
    logic [2:0]  state_seen;
    logic [55:0] answer;
    logic [55:0] expected;
    realtime     edge_time;
    bit          found;
    bit          pass;
    string       where;
    string       verdict;

    scenarios++;
    pass = 1'b1;
    verdict = "";
    where = $sformatf("%s%s, fall %.1f ns before the edge", start_byte ? "start byte in " : "no start byte, P in ",
                      state_wanted == CLOSE ? "CLOSE" : "WAIT", offset);

    // Block reset
    watching = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge ref_clk);
    #3.0;
    rst_n = 1'b1;
    #7.0;
    cfg_rst_n = 1'b1;
    responses = {};
    response_bytes = {};
    unknowns = 0;
    watching = 1'b1;
    repeat (20) @(posedge cfg_clk);

    // Writes of CTRL, which also set the tag that P takes
    for (int k = 0; k < writes; k++) begin
      send_packet('{8'h01, CTRL_B, CTRL_VALUE[31:24], CTRL_VALUE[23:16], CTRL_VALUE[15:8], CTRL_VALUE[7:0]});
      wait_responses(k + 1);
    end
    foreach (responses[k]) begin
      if (responses[k] !== {8'h81, 8'h00, CTRL_B, 32'd0}) begin
        pass = 1'b0;
        verdict = {verdict, $sformatf(", write %0d answered %s", k, bytes_text(responses[k]))};
      end
    end
    if (responses.size() != writes) begin
      pass = 1'b0;
      verdict = {verdict, $sformatf(", %0d of %0d writes answered", responses.size(), writes)};
    end

    // P, then the start byte placed by the decoder's state
    send_packet('{8'h02, PARAM_A});
    tag_p = dut.u_cfg_decoder.packet_tag;
    wait_state(state_wanted, found);
    repeat (delay) @(negedge cfg_clk);
    if (start_byte) begin
      cfg_in_data  = 8'h02;
      cfg_in_valid = 1'b1;
      cfg_in_start = 1'b1;
      cfg_in_end   = 1'b0;
    end
    @(posedge cfg_clk);
    edge_time = $realtime + CFG_PERIOD;
    @(negedge cfg_clk);
    cfg_in_data  = '0;
    cfg_in_valid = 1'b0;
    cfg_in_start = 1'b0;
    state_seen = 3'(dut.u_cfg_decoder.state);
    if (!found || state_seen !== state_wanted) begin
      pass = 1'b0;
      verdict = {verdict, $sformatf(", decoder state %0d in cycle n+1, not %0d", state_seen, state_wanted)};
    end

    // Decoder reset, held over two edges and released mid-cycle
    drop_decoder_reset(edge_time, offset);
    repeat (2) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk);
    if (responses.size() != writes) begin
      pass = 1'b0;
      verdict = {verdict, $sformatf(", P answered %s", bytes_text(responses[$]))};
    end

    // Q, which must be answered with CTRL and nothing else
    send_packet('{8'h02, CTRL_B});
    tag_q = dut.u_cfg_decoder.packet_tag;
    wait_responses(writes + 1);
    repeat (40) @(negedge cfg_clk);
    expected = {8'h82, 8'h00, CTRL_B, CTRL_VALUE};
    if (responses.size() == writes) begin
      pass = 1'b0;
      verdict = {verdict, ", Q not answered"};
    end else begin
      answer = responses[writes];
      if (answer !== expected) begin
        pass = 1'b0;
        verdict = {verdict, $sformatf(", Q answered %s, expected %s", bytes_text(answer), bytes_text(expected))};
      end
      if (responses.size() > writes + 1) begin
        pass = 1'b0;
        verdict = {verdict, $sformatf(", %0d more responses after Q", responses.size() - writes - 1)};
      end
    end
    if (unknowns > 0) begin
      pass = 1'b0;
      verdict = {verdict, $sformatf(", %0d unknown samples of cfg_out", unknowns)};
    end

    if (!pass) failed++;
    $display("tag-tear: %s: P tag %0d, next_tag_d %b before the fall and %b after, %s%s; Q tag %b, %s",
             where, tag_p, tag_before, tag_after, moved_text(),
             tag_moved != 4'b0000 && torn_can_be(tag_p) ? " (a torn load can equal P's tag)" : "",
             tag_q, pass ? {"answered ", bytes_text(answer), ": pass"} : {"FAIL", verdict});
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // The writes before P move its tag from 1 to 4, so that one, two and
  // three bits of the tag move.
  initial begin
    int index;
    $timeformat(-9, 1, " ns", 0);
    index = 0;

    foreach (OFFSETS[k]) begin
      run_scenario(CLOSE, 0, 1'b1, OFFSETS[k], 1 + index % 4);
      index++;
      run_scenario(CLOSE, 1, 1'b1, OFFSETS[k], 1 + index % 4);
      index++;
      run_scenario(WAIT, 0, 1'b1, OFFSETS[k], 1 + index % 4);
      index++;
    end
    run_scenario(WAIT, 0, 1'b0, 0.2, 2);
    run_scenario(CLOSE, 1, 1'b0, 9.0, 4);

    $display("tag-tear: %0d scenarios, %0d failed", scenarios, failed);
    if (failed == 0 && scenarios == 14) $display("tag-tear: PASS");
    else $display("tag-tear: FAIL");
    $finish;
  end

endmodule
