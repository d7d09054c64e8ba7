diff -ruN a/tb/blw_tb_config.svh b/tb/blw_tb_config.svh
--- a/tb/blw_tb_config.svh
+++ b/tb/blw_tb_config.svh
@@ -15,6 +15,7 @@
 int          response_position = 0;
 int          decoder_quiet = 0;
 int          packet_id = 0;
+bit          optional_push = 1'b0;
 
 // =========================================================================
 // Response monitor
@@ -73,7 +74,7 @@
   command.packet   = 16'(id);
   command.ready_ps = 64'(ready_ps);
   command.limit    = 16'(COMMAND_LIMIT);
-  command.optional = fate == 2;
+  command.optional = fate == 2 || optional_push;
   if (fate == 1) return;
   case (bytes[0])
     CODE_WRITE: begin
diff -ruN a/tb/blw_tb_runs.svh b/tb/blw_tb_runs.svh
--- a/tb/blw_tb_runs.svh
+++ b/tb/blw_tb_runs.svh
@@ -351,14 +351,14 @@
   // A soft reset that asserts and releases while the pair is stopped, so
   // that the pair takes no edge in reset. Each pair stops with table updates
   // in flight, and STATUS is read in the cycle after its first edge, when it
-  // must show the clear and an empty update pipeline.
+  // must show the clear, an empty update pipeline and RESET_SEEN.
   find_gate_place(open_place);
   for (int x = 0; x < 4; x++) begin
     stop_pair(x, 1'b1);
     write_register(x, REG_CTRL, 32'h7);
     write_register(x, REG_CTRL, 32'h3);
     wake_with_status(x, open_place + 1, value);
-    check(value == 32'hD, $sformatf("STATUS of pair %s after its first edge out of reset reads %08h",
+    check(value == 32'h1D, $sformatf("STATUS of pair %s after its first edge out of reset reads %08h",
                                      pair_name(x), value));
     wait_cycles(90);
     expect_stopped(x, 1'b0);
@@ -829,10 +829,11 @@
   wait_cycles(300);
   write_register(3, REG_CTRL, 32'h3);
 
-  // Status with every update cycle valid for the table
+  // Status with every update cycle valid for the table, and RESET_SEEN
+  // since rst_n
   for (int x = 0; x < 4; x++) begin
     read_register(x, REG_STATUS, value);
-    check(value == 32'h4, $sformatf("STATUS of pair %s reads %08h while it adapts", pair_name(x), value));
+    check(value == 32'h14, $sformatf("STATUS of pair %s reads %08h while it adapts", pair_name(x), value));
   end
 
   // High bits of every step and level field of every pair
@@ -849,6 +850,17 @@
     write_register(x, REG_PARAM, RESET_PARAM);
   end
 
+  // Every level bit of every pair at the value opposite to its reset value
+  for (int x = 0; x < 4; x++) begin
+    for (int k = 0; k < 5; k++) begin
+      write_register(x, REG_LEVEL0 + k, RESET_LEVEL[k] ^ 32'h0FFF_0FFF);
+      read_register(x, REG_LEVEL0 + k, value);
+      check(value == (RESET_LEVEL[k] ^ 32'h0FFF_0FFF), $sformatf("LEVEL%0d of pair %s reads %08h", k,
+                                                                pair_name(x), value));
+      write_register(x, REG_LEVEL0 + k, RESET_LEVEL[k]);
+    end
+  end
+
   // The shortest monitor window, set while the monitor restarts
   write_register(1, REG_CTRL, 32'h7);
   write_register(1, REG_PARAM, param_word(8, 4, 8, 0));
@@ -959,6 +971,409 @@
 endtask
 
 // =========================================================================
+// status: RESET_SEEN through each reset alone, in mid-traffic
+// =========================================================================
+// The edge that executes a command is not seen at the ports, so the run
+// measures it. On each soft reset, out_valid of the pair falls two edges
+// after the edge that executes the write, which gives the latency from the
+// cfg_clk edge that takes a packet's last byte, for each phase of that edge
+// against dsp_clk. A pair's release is six edges before out_valid rises.
+// Commands near a release or the end of the clear are judged by their place
+// from it, besides being checked by the model.
+localparam int LOSS_TRIALS  = 64;
+localparam int CLEAR_TRIALS = 10;
+localparam int RESET_PHASES = 5;
+localparam int NO_PLACE     = 1 << 20;
+
+// Addresses one bit away from STATUS, other than CTRL
+localparam int NEAR_STATUS [5] = '{'h11, 'h12, 'h14, 'h18, 'h30};
+
+longint     capture_edge = -1;
+int         capture_phase = 0;
+int         command_latency [2] = '{-1, -1};
+longint     valid_rise [4];
+longint     valid_fall [4];
+logic [3:0] valid_before = '0;
+
+// Phase of a time against dsp_clk: 0 in the high half of its cycle
+function automatic int phase_at(real at);
+  real offset = at - dsp_rise;
+  offset = offset - dsp_period * $floor(offset / dsp_period);
+  return offset < dsp_period / 2.0 ? 0 : 1;
+endfunction
+
+always @(posedge cfg_clk) begin
+  if (cfg_in_valid && cfg_in_end) begin
+    capture_edge  = edge_no;
+    capture_phase = phase_at($realtime);
+  end
+end
+
+always @(negedge dsp_clk) begin
+  for (int x = 0; x < 4; x++) begin
+    if (out_valid[x] && !valid_before[x]) valid_rise[x] = edge_no;
+    if (!out_valid[x] && valid_before[x]) valid_fall[x] = edge_no;
+  end
+  valid_before = out_valid;
+end
+
+// Edge that executes the last packet taken
+function automatic longint executed_edge();
+  if (command_latency[capture_phase] < 0) begin
+    fail($sformatf("no command latency measured at cfg_clk phase %0d", capture_phase));
+    return -1;
+  end
+  return capture_edge + command_latency[capture_phase];
+endfunction
+
+// Waits for a cfg_clk falling edge after which send_packet takes the last
+// byte of a packet of this length at a cfg_clk edge of the given phase
+task automatic align_packet(int length, int phase);
+  do @(negedge cfg_clk);
+  while (phase_at($realtime + 1.5 * cfg_period + (length - 1) * cfg_period) != phase);
+endtask
+
+// Waits for a cfg_clk falling edge after which a packet of this length is
+// executed at edge first or later, and gives that edge
+task automatic place_packet(int length, longint first, output longint executed);
+  forever begin
+    real    at;
+    longint taken;
+    @(negedge cfg_clk);
+    at = $realtime + 1.5 * cfg_period + (length - 1) * cfg_period;
+    taken = edge_no + longint'($floor((at - dsp_rise) / dsp_period));
+    executed = taken + command_latency[phase_at(at)];
+    if (executed >= first) break;
+  end
+endtask
+
+task automatic expect_seen(logic [3:0] seen, string what);
+  logic [31:0] value;
+  for (int x = 0; x < 4; x++) begin
+    read_register(x, REG_STATUS, value);
+    check(value[RESET_SEEN_BIT] == seen[x], $sformatf("RESET_SEEN of pair %s is %0d %s", pair_name(x),
+                                                       value[RESET_SEEN_BIT], what));
+  end
+endtask
+
+// Candidates that ran a packet which the configuration side refused are
+// dropped
+function automatic void refused(int pair, int packet, string what);
+  blw_slot_model set [$];
+  blw_slot_model kept [$];
+  get_set(pair, set);
+  foreach (set[i]) begin
+    bit queued = 1'b0;
+    foreach (set[i].commands[j]) if (set[i].commands[j].packet == 16'(packet)) queued = 1'b1;
+    if (!queued && set[i].st.record.packet != 16'(packet)) kept.push_back(set[i]);
+  end
+  if (kept.size() == 0) fail($sformatf("%s on pair %s: REFUSED, the model ran it", what, pair_name(pair)));
+  else put_set(pair, kept);
+endfunction
+
+// A packet that the configuration side may refuse while it still sees the
+// clock loss
+task automatic transact_early(packet_t bytes, int pair, string what, output logic [55:0] response,
+                              output bit accepted);
+  bit got;
+  accepted = 1'b0;
+  packet_id++;
+  optional_push = 1'b1;
+  send_packet(bytes, packet_id);
+  optional_push = 1'b0;
+  wait_response(response, got);
+  if (!got) begin
+    fail($sformatf("%s: no response", what));
+    return;
+  end
+  check_header(response, bytes, what);
+  if (response[47:40] == STATUS_REFUSED) refused(pair, packet_id, what);
+  else accepted = answer(pair, packet_id, response[47:40], response[31:0], what);
+endtask
+
+// Soft reset of one pair, with the latency of its write taken at the
+// given phase
+task automatic soft_reset(int pair, int phase);
+  longint taken;
+  int     latency;
+  align_packet(6, phase);
+  valid_fall[pair] = -1;
+  write_register(pair, REG_CTRL, 32'h7);
+  taken = capture_edge;
+  if (valid_fall[pair] <= taken) begin
+    fail($sformatf("out_valid of pair %s did not fall after a soft reset", pair_name(pair)));
+    return;
+  end
+  latency = int'(valid_fall[pair] - 2 - taken);
+  $display("soft reset of pair %s executed %0d edges after its last byte, at cfg_clk phase %0d",
+           pair_name(pair), latency, capture_phase);
+  if (command_latency[capture_phase] < 0) command_latency[capture_phase] = latency;
+  check(latency == command_latency[capture_phase],
+        $sformatf("command latency %0d, earlier %0d", latency, command_latency[capture_phase]));
+endtask
+
+// A clock loss with a STATUS read or clear of one pair sent wait_cfg
+// cfg_clk cycles after dsp_clk returns. Its place is counted from the
+// release: -1 is the last cycle in reset and 0 the first after it.
+task automatic loss_trial(int pair, bit clear, int wait_cfg, output int place);
+  logic [55:0] response;
+  logic [31:0] value;
+  logic [3:0]  seen = 4'b1111;
+  bit          accepted;
+  longint      executed;
+  longint      released;
+  string       what = $sformatf("STATUS %s of pair %s after a clock loss", clear ? "clear" : "read", pair_name(pair));
+
+  // The clock stops at one phase of the clock-loss toggle, so that only
+  // ref_clk moves the release
+  valid_rise[pair] = -1;
+  while (edge_no % 8 != 3) @(negedge dsp_clk);
+  stop_clock();
+  #1200;
+  restart_clock();
+  repeat (wait_cfg) @(negedge cfg_clk);
+  if (clear) transact_early(write_packet(pair, REG_STATUS, 32'h10), pair, what, response, accepted);
+  else transact_early(read_packet(pair, REG_STATUS), pair, what, response, accepted);
+  executed = executed_edge();
+  while (valid_rise[pair] < 0) @(negedge dsp_clk);
+  #1;
+  released = valid_rise[pair] - 6;
+  place = accepted ? int'(executed - 1 - released) : NO_PLACE;
+  value = response[31:0];
+  if (accepted && !clear) begin
+    check(value[1] == (place < 0), $sformatf("%s at place %0d reads %08h", what, place, value));
+    if (place == 0)
+      check(value == 32'h14, $sformatf("%s in the first cycle after the release reads %08h", what, value));
+  end
+  if (accepted && clear && place >= 0) seen[pair] = 1'b0;
+  expect_seen(seen, $sformatf("after a %s at place %0d", what, place));
+endtask
+
+// A clock loss, then a load of one word into pair c placed on the last
+// cycle of the clear or after it
+task automatic clear_end_trial(output int place);
+  logic [31:0] words [$];
+  logic [31:0] value;
+  logic [7:0]  status;
+  longint      executed;
+  longint      released;
+
+  valid_rise[2] = -1;
+  stop_clock();
+  #1200;
+  restart_clock();
+  while (valid_rise[2] < 0) @(negedge dsp_clk);
+  released = valid_rise[2] - 6;
+
+  // The request is seen one cycle after it is at the pins, and served from
+  // cycle CLEAR_EDGES + 1 of the release
+  words.push_back(random_word());
+  wait_until(released + CLEAR_EDGES - 40);
+  place_packet(7, released + CLEAR_EDGES - 1, executed);
+  table_load(2, 77, words, status);
+  place = int'(executed - released - CLEAR_EDGES);
+  check(executed == executed_edge(), $sformatf("table load placed at edge %0d went to %0d", executed,
+                                               executed_edge()));
+  check(status == (place < 0 ? STATUS_BUSY : STATUS_OK),
+        $sformatf("table load %0d cycles from the end of the clear: status %0d", place, status));
+  table_read(2, 77, value, status);
+  check(value == (place < 0 ? 32'h0 : words[0]), $sformatf("word 77 after a load at place %0d: %08h", place,
+                                                          value));
+endtask
+
+task automatic run_status();
+  logic [31:0] value;
+  logic [31:0] words [$];
+  logic [7:0]  status;
+  logic [55:0] response;
+  int          place;
+  int          read_first = 0;
+  int          clear_last = 0;
+  int          clear_first = 0;
+  int          load_last = 0;
+  int          load_first = 0;
+  int          reset_first = 0;
+  int          read_wait = 6;
+  int          clear_wait = 2;
+  string       places = "";
+
+  // ref_clk drifts against dsp_clk, so that clock losses end at every
+  // phase of the release
+  ref_period = 40.3;
+  start_run();
+  expect_seen(4'b1111, "after rst_n");
+
+  // Writes with bit 4 low, then the clear of one pair at a time
+  for (int x = 0; x < 4; x++) write_register(x, REG_STATUS, 32'hFFFF_FFEF);
+  expect_seen(4'b1111, "after writes with bit 4 low");
+
+  // Writes with bit 4 set to the addresses one bit away from STATUS. CTRL
+  // takes its own value with bit 4 added, so that no soft reset starts.
+  for (int x = 0; x < 4; x++) begin
+    write_register(x, REG_CTRL, 32'h13);
+    foreach (NEAR_STATUS[i]) write_register(x, NEAR_STATUS[i], 32'hFFFF_FFFF);
+  end
+  expect_seen(4'b1111, "after writes to the addresses next to STATUS");
+  for (int x = 0; x < 4; x++) begin
+    write_register(x, REG_STATUS, 32'h10);
+    expect_seen(4'b1110 << x, $sformatf("after the clear of pairs a to %s", pair_name(x)));
+  end
+
+  // cfg_rst_n cuts a STATUS clear and then a read
+  packet_id++;
+  send_packet(write_packet(1, REG_STATUS, 32'h10), packet_id, 0, 3);
+  packet_id++;
+  send_packet(read_packet(2, REG_STATUS), packet_id, 0, 1);
+  responses.delete();
+  expect_seen(4'b0000, "after cfg_rst_n");
+
+  // Soft reset of each pair alone. A clear while the reset is held loses,
+  // the first read after it shows the bit, and a write with bit 4 low
+  // leaves it set.
+  for (int x = 0; x < 4; x++) begin
+    soft_reset(x, x % 2);
+    write_register(x, REG_STATUS, 32'h10);
+    expect_seen(4'b0001 << x, $sformatf("after a clear during a soft reset of pair %s", pair_name(x)));
+    write_register(x, REG_CTRL, 32'h3);
+    read_register(x, REG_STATUS, value);
+    check(value[RESET_SEEN_BIT] && !value[1], $sformatf("STATUS of pair %s reads %08h after its soft reset",
+                                                        pair_name(x), value));
+    write_register(x, REG_STATUS, 32'hFFFF_FFEF);
+    expect_seen(4'b0001 << x, $sformatf("after a soft reset of pair %s and a write with bit 4 low",
+                                        pair_name(x)));
+    write_register(x, REG_STATUS, 32'hFFFF_FFFF);
+    expect_seen(4'b0000, $sformatf("after the clear of pair %s", pair_name(x)));
+  end
+
+  // Clock losses, each with a read or a clear of one pair near the release,
+  // until a read has met the first cycle after it and clears have met the
+  // last cycle in reset and the first after it. The phase of ref_clk moves
+  // the release by several cycles, so each kind of packet is sent one
+  // cfg_clk cycle earlier or later after it lands behind or ahead of its
+  // place.
+  for (int trial = 0; trial < LOSS_TRIALS; trial++) begin
+    bit clear;
+    int aim;
+    if (read_first > 0 && clear_last > 0 && clear_first > 0) break;
+    clear = read_first > 0 || (trial % 2 == 1 && (clear_last == 0 || clear_first == 0));
+    aim   = clear ? (clear_last == 0 ? -1 : 0) : 0;
+    loss_trial(trial % 4, clear, clear ? clear_wait : read_wait, place);
+    places = {places, $sformatf(" %s%0d", clear ? "c" : "r", place)};
+    if (!clear && place == 0) read_first++;
+    if (clear && place == -1) clear_last++;
+    if (clear && place == 0) clear_first++;
+    if (place != NO_PLACE && place != aim) begin
+      if (clear) clear_wait = place > aim ? clear_wait - 1 : clear_wait + 1;
+      else read_wait = place > aim ? read_wait - 1 : read_wait + 1;
+    end
+    if (place == NO_PLACE && !clear) read_wait++;
+  end
+  $display("STATUS reads (r) and clears (c) after clock losses, by place from the release:%s", places);
+  check(read_first > 0, "no STATUS read met the first cycle after a clock loss");
+  check(clear_last > 0, "no STATUS clear met the last cycle of a clock loss");
+  check(clear_first > 0, "no STATUS clear met the first cycle after a clock loss");
+  for (int x = 0; x < 4; x++) write_register(x, REG_STATUS, 32'h10);
+
+  // The host's reload of pair c after a clock loss: the bit is cleared, a
+  // load during the clear is refused, and once STATUS shows the clear ended
+  // with the bit still 0 the load is served
+  write_register(2, REG_CTRL, 32'h0);
+  valid_rise[2] = -1;
+  stop_clock();
+  #1200;
+  restart_clock();
+  while (valid_rise[2] < 0) @(negedge dsp_clk);
+  #1;
+  write_register(2, REG_STATUS, 32'h10);
+  for (int i = 0; i < 8; i++) words.push_back(random_word());
+  table_load(2, 16, words, status);
+  check(status == STATUS_BUSY, $sformatf("table load during the clear: status %0d", status));
+  check(executed_edge() < valid_rise[2] - 6 + CLEAR_EDGES, "table load after the clear ended");
+  do read_register(2, REG_STATUS, value);
+  while ((value & 32'h13) != 0 && edge_no < valid_rise[2] + 2 * CLEAR_EDGES);
+  check((value & 32'h13) == 0, $sformatf("STATUS of pair c reads %08h long after the clock loss", value));
+  table_load(2, 16, words, status);
+  check(status == STATUS_OK, $sformatf("table load after the clear: status %0d", status));
+  check_words(2, 16, words);
+  expect_seen(4'b1011, "after the reload of pair c");
+
+  // Loads of one word on the last cycle of the clear and the first after it
+  for (int trial = 0; trial < CLEAR_TRIALS; trial++) begin
+    if (load_last > 0 && load_first > 0) break;
+    clear_end_trial(place);
+    $display("table load %0d cycles from the end of the clear", place);
+    if (place == -1) load_last++;
+    if (place == 0) load_first++;
+  end
+  check(load_last > 0, "no table load met the last cycle of the clear");
+  check(load_first > 0, "no table load met the first cycle after the clear");
+
+  // Every bank away from its reset values, so that the first rst_n below
+  // must bring each register back. The pairs are held in soft reset,
+  // because a level that changes at an unknown edge would split the
+  // monitor's sum in the model.
+  for (int x = 0; x < 4; x++) begin
+    write_register(x, REG_CTRL, 32'h4);
+    write_register(x, REG_PARAM, RESET_PARAM ^ 32'h0F1F_0F0F);
+    read_register(x, REG_PARAM, value);
+    check(value == (RESET_PARAM ^ 32'h0F1F_0F0F), $sformatf("PARAM of pair %s reads %08h", pair_name(x),
+                                                            value));
+    foreach (RESET_LEVEL[k]) write_register(x, REG_LEVEL0 + k, RESET_LEVEL[k] ^ 32'h0FFF_0FFF);
+  end
+
+  // rst_n in mid-traffic at each phase of dsp_clk against cfg_clk, each with
+  // a STATUS read as early as the decoder takes one, and once more with the
+  // earliest clear
+  for (int trial = 0; trial <= RESET_PHASES; trial++) begin
+    longint released;
+    int     pair = trial % 4;
+    assert_reset();
+    wait_cycles(6);
+    while (int'($floor($realtime / dsp_period)) % RESET_PHASES != trial % RESET_PHASES) @(negedge dsp_clk);
+    #1;
+    rst_n     = 1'b1;
+    cfg_rst_n = 1'b1;
+    allow_release_all(18, 0);
+    released = edge_no + 19;
+    responses.delete();
+    @(posedge cfg_clk);
+    if (trial == RESET_PHASES) begin
+      write_register(pair, REG_STATUS, 32'h10);
+      $display("first STATUS clear after rst_n at place %0d", int'(executed_edge() - 1 - released));
+      expect_seen(4'b1111 & ~(4'b0001 << pair), "after the first clear after rst_n");
+      break;
+    end
+    read_register(pair, REG_STATUS, value);
+    place = int'(executed_edge() - 1 - released);
+    $display("STATUS read of pair %s at place %0d from the release after rst_n: %08h", pair_name(pair), place,
+             value);
+    check(value[1] == (place < 0), $sformatf("STATUS of pair %s at place %0d after rst_n reads %08h",
+                                              pair_name(pair), place, value));
+    if (place == 0) begin
+      reset_first++;
+      check(value == 32'h14, $sformatf("STATUS of pair %s in the first cycle after rst_n reads %08h",
+                                       pair_name(pair), value));
+    end
+    expect_seen(4'b1111, "after rst_n");
+    if (trial == 0) begin
+      for (int x = 0; x < 4; x++) begin
+        read_register(x, REG_CTRL, value);
+        check(value == RESET_CTRL, $sformatf("CTRL of pair %s reads %08h after rst_n", pair_name(x), value));
+        read_register(x, REG_PARAM, value);
+        check(value == RESET_PARAM, $sformatf("PARAM of pair %s reads %08h after rst_n", pair_name(x), value));
+        foreach (RESET_LEVEL[k]) begin
+          read_register(x, REG_LEVEL0 + k, value);
+          check(value == RESET_LEVEL[k], $sformatf("LEVEL%0d of pair %s reads %08h after rst_n", k,
+                                                   pair_name(x), value));
+        end
+      end
+    end
+  end
+  check(reset_first > 0, "no STATUS read met the first cycle after rst_n");
+  wait_cycles(100);
+endtask
+
+// =========================================================================
 // Run selection
 // =========================================================================
 initial begin
@@ -977,6 +1392,7 @@
     "regs":      run_regs();
     "decay":     run_decay();
     "monitor":   run_monitor();
+    "status":    run_status();
     default:     fail($sformatf("unknown run %s", test));
   endcase
   $display("most candidates of one pair: %0d", most_candidates);
