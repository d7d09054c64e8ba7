diff -ruN a/tb/blw_tb_config.svh b/tb/blw_tb_config.svh
--- a/tb/blw_tb_config.svh
+++ b/tb/blw_tb_config.svh
@@ -59,8 +59,8 @@
   end
 endfunction
 
-always @(negedge cfg_clk) if (functional) take_response_byte();
-always @(negedge scan_clk) if (!functional) take_response_byte();
+always @(negedge cfg_clk) if (!scan_mode) take_response_byte();
+always @(negedge scan_clk) if (scan_mode) take_response_byte();
 
 // =========================================================================
 // Packets
diff -ruN a/tb/blw_tb_runs.svh b/tb/blw_tb_runs.svh
--- a/tb/blw_tb_runs.svh
+++ b/tb/blw_tb_runs.svh
@@ -1398,36 +1398,66 @@
 endtask
 
 // =========================================================================
-// scan: capture clocking and resets in scan mode
+// scan: capture clocking, resets and configuration in scan mode
 // =========================================================================
 // With scan_mode at 1 and scan_en at 0 every register takes scan_clk and
-// every reset follows rst_n. The ports are driven and checked at the
-// falling edge of scan_clk, and the functional clocks run at other phases,
-// stop, and run again at other periods. The table macros are idle in scan
-// mode, so corrections are known only during the clear after a release,
-// when they are 0 and a sample leaves unchanged.
-localparam int SCAN_CLEAR_EDGES = 250;
-localparam int SCAN_AWAKE_EDGES = 40;
+// every reset follows rst_n. The ports are driven at the falling edges of
+// the dsp_clk root, which is scan_clk in scan mode, and each restored
+// sample is compared with the sample taken SAMPLE_LATENCY - 1 root edges
+// before. scan_mode changes only while every clock is low.
+localparam int     SCAN_CLEAR_EDGES = 250;
+localparam int     SCAN_AWAKE_EDGES = 40;
+localparam int     LOSS_HOLD_EDGES  = 21;
+localparam int     ENTRY_EDGES      = 30;
+localparam longint NEVER            = 64'h3fff_ffff_ffff_ffff;
+
+typedef enum int {
+  WATCH_STRICT,
+  WATCH_HELD,
+  WATCH_NONE
+} watch_t;
 
-longint      scan_edge = 0;
-longint      scan_base = 0;
+wire         dsp_root = scan_mode ? scan_clk : dsp_clk;
+
+longint      root_edge = 0;
+longint      valid_from = 0;
 realtime     scan_rise = -1.0;
 realtime     reset_fall = -1.0;
 bit          scan_watch = 1'b0;
-bit          scan_steady = 1'b0;
-bit [3:0]    scan_excused = '0;
-logic [23:0] scan_sample_line [4][64];
-logic        scan_valid_line [64];
+bit          line_check = 1'b0;
 int          scan_changes [3] = '{0, 0, 0};
+int          scan_packets = 0;
 
-// Inputs present at each scan_clk edge
-always @(posedge scan_clk) begin
-  scan_edge++;
-  scan_rise = $realtime;
-  scan_valid_line[scan_edge % 64] = rx_valid;
-  for (int x = 0; x < 4; x++) scan_sample_line[x][scan_edge % 64] = rx_sample[24 * x +: 24];
+logic        line_valid [64];
+logic [23:0] line_sample [4][64];
+logic [2:0]  line_tx [4][64];
+bit          line_settling [4][64];
+
+watch_t      watch [4] = '{WATCH_STRICT, WATCH_STRICT, WATCH_STRICT, WATCH_STRICT};
+longint      first_counted [4] = '{NEVER, NEVER, NEVER, NEVER};
+longint      first_valid [4];
+longint      clear_until [4] = '{-1, -1, -1, -1};
+bit          settling [4] = '{0, 0, 0, 0};
+bit          image_known [4] = '{0, 0, 0, 0};
+logic [31:0] image [4][256];
+int          value_checks = 0;
+int          loaded_checks = 0;
+
+// Inputs taken at each edge of the root
+always @(posedge dsp_root) begin
+  int slot;
+  root_edge++;
+  slot = int'(root_edge % 64);
+  line_valid[slot] = rx_valid;
+  for (int x = 0; x < 4; x++) begin
+    line_sample[x][slot]   = rx_sample[24 * x +: 24];
+    line_tx[x][slot]       = tx_symbol[3 * x +: 3];
+    line_settling[x][slot] = settling[x];
+  end
 end
 
+always @(posedge scan_clk) scan_rise = $realtime;
+
 // Outputs of each domain change only at scan_clk edges, or when rst_n
 // asserts
 function automatic void check_scan_change(int domain);
@@ -1443,38 +1473,77 @@
 always @(cfg_out_data or cfg_out_valid or cfg_out_start or cfg_out_end) check_scan_change(1);
 always @(pwr_awake) check_scan_change(2);
 
-// Samples leave SAMPLE_LATENCY edges after they are taken, the first edge
-// after the release of rst_n included, with out_valid equal to rx_valid
-always @(negedge scan_clk) begin
-  if (scan_steady) begin
-    int          since;
-    int          slot;
-    logic        valid;
-    logic [23:0] sample;
-    since = int'(scan_edge - scan_base);
-    slot  = int'((scan_edge - SAMPLE_LATENCY + 1) % 64);
-    valid = rst_n && since >= SAMPLE_LATENCY && scan_valid_line[slot];
-    for (int x = 0; x < 4; x++) begin
-      sample = scan_sample_line[x][slot];
-      if (scan_excused[x]) begin
-        check(!out_valid[x] || valid, $sformatf("pair %s out_valid after a wake, %0d edges after the release",
-                                                pair_name(x), since));
-      end else begin
-        check(out_valid[x] == valid, $sformatf("pair %s out_valid is %0d, %0d edges after the release",
-                                               pair_name(x), out_valid[x], since));
-      end
-      if (out_valid[x] && valid && since <= SCAN_CLEAR_EDGES)
-        check(out_sample[24 * x +: 24] == sample,
-              $sformatf("pair %s out_sample %06h, %0d edges after the release, should be %06h", pair_name(x),
-                        out_sample[24 * x +: 24], since, sample));
-    end
+// =========================================================================
+// Restored samples
+// =========================================================================
+function automatic int line_slot(longint edge_index, int back);
+  return int'((edge_index - back + 64 * 4) % 64);
+endfunction
+
+// The correction is known from the table image, or is 0 during a clear.
+// A sample taken while a load runs may meet either word.
+function automatic bit expected_sample(int pair, longint edge_index, output logic [23:0] sample,
+                                       output bit loaded);
+  int          slot = line_slot(edge_index, 0);
+  logic [31:0] word;
+  logic [7:0]  address;
+  sample = '0;
+  loaded = 1'b0;
+  if (line_settling[pair][slot]) return 1'b0;
+  if (image_known[pair]) begin
+    address = table_address(line_tx[pair][slot], line_tx[pair][line_slot(edge_index, 1)],
+                            line_tx[pair][line_slot(edge_index, 2)], line_tx[pair][line_slot(edge_index, 3)]);
+    word = image[pair][address];
+  end else if (edge_index <= clear_until[pair]) begin
+    word = '0;
+  end else begin
+    return 1'b0;
+  end
+  for (int p = 0; p < 2; p++) begin
+    longint in_value   = wrap(longint'(line_sample[pair][slot][12 * p +: 12]), 12);
+    longint correction = wrap(longint'(word[16 * p +: 16]), 16);
+    longint corrected  = (in_value <<< 4) - correction;
+    sample[12 * p +: 12] = 12'(sat(((corrected <<< 12) + (longint'(1) <<< 15)) >>> 16, 12));
+  end
+  loaded = word != '0;
+  return 1'b1;
+endfunction
+
+// A held pair must keep out_valid low, and its first valid output sets the
+// first counted input. A pair on its way into a stop is not checked.
+function automatic void check_pair(int pair, longint edge_index);
+  logic [23:0] sample = out_sample[24 * pair +: 24];
+  logic        valid = out_valid[pair];
+  logic [23:0] wanted;
+  logic        should;
+  bit          loaded;
+  if (watch[pair] == WATCH_NONE) return;
+  if (watch[pair] == WATCH_HELD) begin
+    if (!valid) return;
+    first_counted[pair] = edge_index;
+    first_valid[pair]   = root_edge;
+    watch[pair]         = WATCH_STRICT;
+  end
+  should = edge_index >= first_counted[pair] && line_valid[line_slot(edge_index, 0)];
+  check(valid == should, $sformatf("pair %s out_valid is %0d at root edge %0d, should be %0d", pair_name(pair),
+                                   valid, root_edge, should));
+  if (valid && should && expected_sample(pair, edge_index, wanted, loaded)) begin
+    value_checks++;
+    if (loaded) loaded_checks++;
+    check(sample == wanted, $sformatf("pair %s out_sample %06h at root edge %0d, should be %06h", pair_name(pair),
+                                      sample, root_edge, wanted));
   end
+endfunction
+
+always @(negedge dsp_root) begin
+  if (line_check)
+    for (int x = 0; x < 4; x++) check_pair(x, root_edge - (SAMPLE_LATENCY - 1));
 end
 
 // Random samples and symbols, with gaps in rx_valid after the first edges
-always @(negedge scan_clk) begin
+always @(negedge dsp_root) begin
   if (!functional) begin
-    rx_valid = !rst_n || scan_edge - scan_base < 16 || pick(8) != 0;
+    rx_valid = !rst_n || root_edge - valid_from < 16 || pick(8) != 0;
     for (int x = 0; x < 4; x++) begin
       rx_sample[24 * x +: 24] = 24'(random());
       tx_symbol[3 * x +: 3]   = code_of(pick(5) - 2);
@@ -1482,11 +1551,32 @@
   end
 end
 
+function automatic void hold_pairs();
+  for (int x = 0; x < 4; x++) begin
+    watch[x]       = WATCH_HELD;
+    first_valid[x] = NEVER;
+  end
+endfunction
+
+// After a pair reset in functional mode the clear writes zero to the table
+function automatic void forget_table(int pair);
+  image_known[pair] = 1'b1;
+  for (int a = 0; a < 256; a++) image[pair][a] = '0;
+endfunction
+
+// =========================================================================
+// Packets
+// =========================================================================
 task automatic scan_cycles(int cycles);
   repeat (cycles) @(negedge scan_clk);
   #1;
 endtask
 
+task automatic root_cycles(int cycles);
+  repeat (cycles) @(negedge dsp_root);
+  #1;
+endtask
+
 task automatic scan_send(packet_t bytes);
   foreach (bytes[i]) begin
     @(negedge scan_clk);
@@ -1524,20 +1614,200 @@
   data   = response[31:0];
 endtask
 
-// dsp_clk and ref_clk both take scan_clk, so the clock-loss watchdog sees
-// the toggle of the divide-by-16 stand still for eight of its cycles and
-// raises its flag for a few edges in every 16. A packet refused then is
-// sent again.
-int scan_refused = 0;
-
-task automatic scan_transact(packet_t bytes, string what, output logic [7:0] status, output logic [31:0] data);
-  for (int attempt = 0; attempt < 8; attempt++) begin
+// One packet on scan_clk in scan mode, or on cfg_clk
+task automatic port_transact(packet_t bytes, string what, output logic [7:0] status, output logic [31:0] data);
+  logic [55:0] response;
+  bit          got;
+  if (scan_mode) begin
     scan_send(bytes);
     scan_answer(bytes, what, status, data);
-    if (status != STATUS_REFUSED) break;
-    scan_refused++;
+    return;
   end
-  check(status == STATUS_OK, $sformatf("%s in scan mode: status %0d", what, status));
+  status = 8'hFF;
+  data   = '0;
+  packet_id++;
+  send_packet(bytes, packet_id, 0, -1, 1'b0);
+  wait_response(response, got);
+  if (!got) begin
+    fail($sformatf("%s: no response", what));
+    return;
+  end
+  check_header(response, bytes, what);
+  status = response[47:40];
+  data   = response[31:0];
+endtask
+
+// Every packet must be served. A packet is never sent again, so a false
+// clock-loss flag in scan mode shows as REFUSED.
+task automatic port_expect(packet_t bytes, string what, output logic [31:0] data);
+  logic [7:0] status;
+  string      place = "";
+  string      name = "";
+  if (scan_mode) begin
+    place = " in scan mode";
+    scan_packets++;
+  end
+  port_transact(bytes, what, status, data);
+  if (status == STATUS_REFUSED) name = " (REFUSED)";
+  check(status == STATUS_OK, $sformatf("%s%s: status %0d%s", what, place, status, name));
+endtask
+
+task automatic expect_refused(string what);
+  logic [7:0]  status;
+  logic [31:0] data;
+  port_transact(read_packet(0, REG_PARAM), what, status, data);
+  check(status == STATUS_REFUSED, $sformatf("%s: status %0d, the clock-loss flag must refuse", what, status));
+  check(pwr_awake == 4'b0000, $sformatf("%s: pwr_awake is %04b", what, pwr_awake));
+endtask
+
+// Host sequence of the register description: the clear has ended when
+// STATUS shows neither clearing nor reset
+task automatic wait_clear_end(int pair, string what);
+  logic [31:0] value;
+  for (int i = 0; i < 60; i++) begin
+    port_expect(read_packet(pair, REG_STATUS), what, value);
+    if (value[1:0] == 2'b00) break;
+  end
+  check(value[1:0] == 2'b00, $sformatf("%s: STATUS of pair %s reads %08h", what, pair_name(pair), value));
+endtask
+
+task automatic expect_reset_seen(bit seen, string what);
+  logic [31:0] value;
+  for (int x = 0; x < 4; x++) begin
+    port_expect(read_packet(x, REG_STATUS), what, value);
+    check(value[RESET_SEEN_BIT] == seen, $sformatf("%s: STATUS of pair %s reads %08h", what, pair_name(x), value));
+  end
+endtask
+
+task automatic clear_reset_seen(string what);
+  logic [31:0] value;
+  for (int x = 0; x < 4; x++) port_expect(write_packet(x, REG_STATUS, 32'h10), what, value);
+  expect_reset_seen(1'b0, what);
+endtask
+
+// Level writes with read-back, each sent at its own phase of the clock-loss
+// divider
+task automatic configure_sweep(int phases, string what);
+  logic [31:0] value;
+  logic [31:0] level;
+  for (int phase = 0; phase < phases; phase++) begin
+    int pair = phase % 4;
+    int index = (phase / 4) % 5;
+    while (root_edge % 16 != phase % 16) @(negedge dsp_root);
+    level = random_word() & 32'h0FFF_0FFF;
+    port_expect(write_packet(pair, REG_LEVEL0 + index, level), $sformatf("%s, LEVEL%0d write", what, index),
+                value);
+    port_expect(read_packet(pair, REG_LEVEL0 + index), $sformatf("%s, LEVEL%0d read", what, index), value);
+    check(value == level, $sformatf("%s: LEVEL%0d of pair %s reads %08h, written %08h", what, index,
+                                    pair_name(pair), value, level));
+  end
+endtask
+
+// 225 random words at the full byte rate, then eight of them read back
+task automatic load_table(int pair, string what);
+  logic [31:0] words [$];
+  logic [31:0] value;
+  for (int i = 0; i < 225; i++) words.push_back(random_word());
+  port_expect(write_packet(pair, REG_CTRL, 32'h0), what, value);
+  settling[pair] = 1'b1;
+  port_expect(table_load_packet(pair, 0, words), what, value);
+  check(value == 225, $sformatf("%s: %0d words written", what, value));
+  foreach (words[i]) image[pair][i] = words[i];
+  settling[pair] = 1'b0;
+  for (int k = 0; k < 8; k++) begin
+    int address = pick(225);
+    port_expect(table_read_packet(pair, address), what, value);
+    check(value == words[address], $sformatf("%s: word %0d reads %08h, loaded %08h", what, address, value,
+                                             words[address]));
+  end
+endtask
+
+// =========================================================================
+// Mode changes
+// =========================================================================
+task automatic stop_clocks();
+  dsp_running = 1'b0;
+  cfg_running = 1'b0;
+  ref_running = 1'b0;
+  #100;
+endtask
+
+task automatic start_clocks(bit dsp);
+  dsp_period  = 8.0;
+  cfg_period  = 20.0;
+  ref_period  = 40.0;
+  cfg_running = 1'b1;
+  ref_running = 1'b1;
+  dsp_running = dsp;
+endtask
+
+// With the flag up the pair resets were asserted. Scan mode gives them
+// rst_n, so the pairs run from the first scan_clk edge and their clear
+// starts.
+task automatic enter_scan(bit flag_up, string what);
+  logic [31:0] value;
+  longint      entry;
+  stop_clocks();
+  for (int x = 0; x < 4; x++) begin
+    bit zero = 1'b1;
+    for (int a = 0; a < 256; a++) if (image[x][a] != '0) zero = 1'b0;
+    if (!zero) image_known[x] = 1'b0;
+  end
+  entry = root_edge;
+  if (flag_up) begin
+    hold_pairs();
+    for (int x = 0; x < 4; x++) clear_until[x] = entry + SCAN_CLEAR_EDGES - (SAMPLE_LATENCY - 1);
+  end
+  scan_mode = 1'b1;
+  #10;
+  scan_watch   = 1'b1;
+  scan_running = 1'b1;
+  port_expect(read_packet(0, REG_PARAM), $sformatf("%s, first packet", what), value);
+  check(value == RESET_PARAM, $sformatf("%s: PARAM reads %08h", what, value));
+  if (flag_up) begin
+    while (root_edge - entry < ENTRY_EDGES) @(negedge dsp_root);
+    for (int x = 0; x < 4; x++)
+      check(first_valid[x] != NEVER, $sformatf("%s: pair %s gave no valid sample in %0d edges", what,
+                                               pair_name(x), ENTRY_EDGES));
+  end
+endtask
+
+task automatic leave_scan();
+  scan_watch   = 1'b0;
+  scan_running = 1'b0;
+  #100;
+  scan_mode = 1'b0;
+  #10;
+endtask
+
+// dsp_clk stops at a falling edge and the flag rises six ref_clk cycles
+// later
+task automatic lose_dsp_clock(string what);
+  @(negedge dsp_clk);
+  #1;
+  dsp_running = 1'b0;
+  #1200;
+  expect_refused(what);
+endtask
+
+// No pair may leave reset before 16 edges of the returning clock, and all
+// four leave at the same edge
+task automatic restart_dsp_clock(string what);
+  longint restart = root_edge;
+  hold_pairs();
+  for (int x = 0; x < 4; x++) forget_table(x);
+  dsp_running = 1'b1;
+  while (root_edge - restart < 120 && first_valid[3] == NEVER) @(negedge dsp_root);
+  root_cycles(8);
+  for (int x = 0; x < 4; x++) begin
+    check(first_valid[x] != NEVER, $sformatf("%s: pair %s did not leave reset", what, pair_name(x)));
+    check(first_valid[x] - restart >= LOSS_HOLD_EDGES,
+          $sformatf("%s: first valid sample of pair %s %0d edges after the restart", what, pair_name(x),
+                    first_valid[x] - restart));
+    check(first_valid[x] == first_valid[0], $sformatf("%s: pairs a and %s leave reset at different edges", what,
+                                                      pair_name(x)));
+  end
+  $display("%s: first valid samples %0d edges after the restart", what, first_valid[0] - restart);
 endtask
 
 // rst_n rises in the middle of a low phase of scan_clk, with the first byte
@@ -1553,8 +1823,12 @@
   cfg_in_start = 1'b1;
   cfg_in_data  = bytes[0];
   #10;
-  rst_n     = 1'b1;
-  scan_base = scan_edge;
+  rst_n      = 1'b1;
+  valid_from = root_edge;
+  for (int x = 0; x < 4; x++) begin
+    first_counted[x] = root_edge + 1;
+    clear_until[x]   = root_edge + SCAN_CLEAR_EDGES - (SAMPLE_LATENCY - 1);
+  end
   @(negedge scan_clk);
   cfg_in_start = 1'b0;
   cfg_in_end   = 1'b1;
@@ -1567,16 +1841,33 @@
   check(status == STATUS_OK && value == RESET_PARAM,
         $sformatf("%s: status %0d, PARAM %08h", what, status, value));
 
-  while (scan_edge - scan_base < SCAN_AWAKE_EDGES) @(negedge scan_clk);
+  while (root_edge - valid_from < SCAN_AWAKE_EDGES) @(negedge scan_clk);
   check(pwr_awake == 4'b1111, $sformatf("%s: pwr_awake is %04b %0d edges after the release", what, pwr_awake,
                                         SCAN_AWAKE_EDGES));
 endtask
 
+// rst_n falls between two edges and every output clears at once
+task automatic assert_rst_n(string what);
+  #10;
+  for (int x = 0; x < 4; x++) begin
+    watch[x]         = WATCH_STRICT;
+    first_counted[x] = NEVER;
+  end
+  reset_fall = $realtime;
+  rst_n      = 1'b0;
+  #1;
+  check(out_valid == '0 && out_sample == '0 && pwr_awake == '0 && !cfg_out_valid,
+        $sformatf("an output kept its value when rst_n fell %s", what));
+endtask
+
+// =========================================================================
+// Run
+// =========================================================================
 task automatic run_scan();
-  logic [7:0]  status;
   logic [31:0] value;
+  longint      release_edge;
 
-  // cfg_rst_n stays low for the whole run
+  // cfg_rst_n stays low while the run first holds scan mode
   functional   = 1'b0;
   scan_mode    = 1'b1;
   scan_en      = 1'b0;
@@ -1588,38 +1879,50 @@
     check(out_valid == '0 && out_sample == '0 && pwr_awake == '0 && !cfg_out_valid && cfg_out_data == '0,
           "an output left its reset value while rst_n was low");
   end
-  scan_watch  = 1'b1;
-  scan_steady = 1'b1;
+  scan_watch = 1'b1;
+  line_check = 1'b1;
   scan_release("first PARAM read after rst_n");
 
+  // Configuration in scan mode, with every packet served
+  configure_sweep(16, "configuration after rst_n");
+  clear_reset_seen("RESET_SEEN clear after rst_n");
+
   // SOFT_RESET shows in STATUS but leaves the pair running on rst_n
-  scan_transact(write_packet(2, REG_CTRL, 32'h7), "soft reset of pair c", status, value);
-  scan_transact(read_packet(2, REG_STATUS), "STATUS read of pair c in soft reset", status, value);
-  check(status == STATUS_OK && value[1], $sformatf("STATUS of pair c reads %08h in soft reset", value));
-  scan_transact(write_packet(2, REG_CTRL, 32'h3), "end of the soft reset of pair c", status, value);
+  port_expect(write_packet(2, REG_CTRL, 32'h7), "soft reset of pair c", value);
+  port_expect(read_packet(2, REG_STATUS), "STATUS read of pair c in soft reset", value);
+  check(value[1], $sformatf("STATUS of pair c reads %08h in soft reset", value));
+  port_expect(write_packet(2, REG_CTRL, 32'h3), "end of the soft reset of pair c", value);
 
   // The functional clocks stop, and a register write, a stop and a wake
   // still work on scan_clk alone
   dsp_running = 1'b0;
   cfg_running = 1'b0;
   ref_running = 1'b0;
-  scan_transact(write_packet(1, REG_LEVEL0 + 2, 32'h0123_0456), "LEVEL2 write of pair b", status, value);
-  scan_transact(read_packet(1, REG_LEVEL0 + 2), "LEVEL2 read of pair b", status, value);
+  port_expect(write_packet(1, REG_LEVEL0 + 2, 32'h0123_0456), "LEVEL2 write of pair b", value);
+  port_expect(read_packet(1, REG_LEVEL0 + 2), "LEVEL2 read of pair b", value);
   check(value == 32'h0123_0456, $sformatf("LEVEL2 of pair b reads %08h in scan mode", value));
 
-  @(negedge scan_clk);
-  pwr_stop[1]     = 1'b1;
-  scan_excused[1] = 1'b1;
-  scan_cycles(10);
-  check(!out_valid[1] && pwr_awake == 4'b1101, $sformatf("stop of pair b: out_valid %04b pwr_awake %04b",
-                                                         out_valid, pwr_awake));
-  scan_cycles(20);
-  check(!out_valid[1], "pair b delivered a sample during its stop");
-  @(negedge scan_clk);
-  pwr_stop[1] = 1'b0;
-  scan_cycles(SCAN_AWAKE_EDGES);
-  check(pwr_awake == 4'b1111, $sformatf("pwr_awake is %04b after the wake of pair b", pwr_awake));
-  scan_excused[1] = 1'b0;
+  // A stop and a wake of each pair, with its gate in STATUS
+  for (int x = 0; x < 4; x++) begin
+    @(negedge scan_clk);
+    pwr_stop[x] = 1'b1;
+    watch[x]    = WATCH_NONE;
+    scan_cycles(10);
+    check(!out_valid[x] && pwr_awake == 4'(~(4'b0001 << x)),
+          $sformatf("stop of pair %s: out_valid %04b pwr_awake %04b", pair_name(x), out_valid, pwr_awake));
+    watch[x] = WATCH_HELD;
+    port_expect(read_packet(x, REG_STATUS), $sformatf("STATUS read of pair %s in its stop", pair_name(x)), value);
+    check(!value[2], $sformatf("STATUS of pair %s reads %08h in its stop", pair_name(x), value));
+    check(!out_valid[x], $sformatf("pair %s delivered a sample during its stop", pair_name(x)));
+    @(negedge scan_clk);
+    pwr_stop[x] = 1'b0;
+    scan_cycles(SCAN_AWAKE_EDGES);
+    check(pwr_awake == 4'b1111, $sformatf("pwr_awake is %04b after the wake of pair %s", pwr_awake, pair_name(x)));
+    check(watch[x] == WATCH_STRICT, $sformatf("pair %s gave no valid sample after its wake", pair_name(x)));
+    port_expect(read_packet(x, REG_STATUS), $sformatf("STATUS read of pair %s after its wake", pair_name(x)),
+                value);
+    check(value[2], $sformatf("STATUS of pair %s reads %08h after its wake", pair_name(x), value));
+  end
 
   // The functional clocks run again at other periods
   dsp_period  = 9.7;
@@ -1628,28 +1931,110 @@
   dsp_running = 1'b1;
   cfg_running = 1'b1;
   ref_running = 1'b1;
-  while (scan_edge - scan_base < SCAN_CLEAR_EDGES + 20) @(negedge scan_clk);
+  while (root_edge - valid_from < SCAN_CLEAR_EDGES + 20) @(negedge scan_clk);
 
-  // rst_n again between two edges: every output clears at once, and the
-  // next release starts each domain and the clear as the first did
-  #10;
-  reset_fall = $realtime;
-  rst_n      = 1'b0;
-  #1;
-  check(out_valid == '0 && out_sample == '0 && pwr_awake == '0 && !cfg_out_valid,
-        "an output kept its value when rst_n fell in scan mode");
+  // rst_n again between two edges, and the next release starts each domain
+  // and the clear as the first did
+  assert_rst_n("in scan mode");
   scan_cycles(3);
   scan_release("first PARAM read after a second rst_n");
-  scan_transact(read_packet(1, REG_LEVEL0 + 2), "LEVEL2 read of pair b after rst_n", status, value);
+  port_expect(read_packet(1, REG_LEVEL0 + 2), "LEVEL2 read of pair b after rst_n", value);
   check(value == RESET_LEVEL[2], $sformatf("LEVEL2 of pair b reads %08h after rst_n", value));
   scan_cycles(100);
 
+  // Scan mode is left with dsp_clk lost at each phase of the divider, and
+  // the flag must rise. Each time but the last, scan mode is entered again
+  // with the flag up, and the first packet must be served.
+  cfg_rst_n = 1'b1;
+  scan_cycles(4);
+  for (int phase = 0; phase < 8; phase++) begin
+    while (root_edge % 8 != phase) @(negedge scan_clk);
+    leave_scan();
+    start_clocks(1'b0);
+    #1200;
+    expect_refused($sformatf("scan mode left at divider phase %0d with dsp_clk lost", phase));
+    if (phase < 7) enter_scan(1'b1, $sformatf("entry with the flag up after leaving at phase %0d", phase));
+  end
+
+  // Functional mode: the lost clock returns, every pair is reset and its
+  // table cleared, and a loaded table corrects the samples
+  restart_dsp_clock("dsp_clk back after scan mode");
+  expect_reset_seen(1'b1, "STATUS after the clock loss at the end of scan mode");
+  for (int x = 0; x < 4; x++) wait_clear_end(x, "end of the clear after the clock loss");
+  port_expect(write_packet(2, REG_CTRL, 32'h0), "adaptation of pair c off", value);
+  port_expect(table_read_packet(2, 7), "word 7 of pair c after the clear", value);
+  check(value == '0, $sformatf("word 7 of pair c reads %08h after the clear", value));
+  load_table(0, "table load of pair a after the clear");
+  root_cycles(600);
+
+  // Scan mode entered with the flag up, configured, and run past its clear
+  lose_dsp_clock("dsp_clk lost before scan mode");
+  enter_scan(1'b1, "entry with the flag up after a clock loss");
+  release_edge = root_edge - ENTRY_EDGES;
+  configure_sweep(16, "configuration after a clock loss");
+  wait_clear_end(2, "end of the clear after the entry");
+  begin
+    logic [31:0] zeros [$];
+    for (int i = 0; i < 8; i++) zeros.push_back('0);
+    port_expect(table_load_packet(2, 0, zeros), "table load of zero words", value);
+    check(value == 8, $sformatf("table load of zero words: %0d written", value));
+  end
+  port_expect(table_read_packet(2, 7), "word 7 of pair c after the zero load", value);
+  check(value == '0, $sformatf("word 7 of pair c reads %08h in scan mode", value));
+  while (root_edge - release_edge < SCAN_CLEAR_EDGES + 100) @(negedge dsp_root);
+
+  // Scan mode is left, and rst_n resets the block before functional use
+  leave_scan();
+  assert_rst_n("after scan mode");
+  start_clocks(1'b1);
+  root_cycles(4);
+  @(negedge dsp_clk);
+  #1;
+  for (int x = 0; x < 4; x++) begin
+    forget_table(x);
+    first_counted[x] = root_edge + 19;
+  end
+  rst_n      = 1'b1;
+  valid_from = root_edge;
+  root_cycles(40);
+
+  // A real clock loss after scan mode still raises the flag and resets
+  // the pairs, and the table loaded after the clear corrects the samples
+  clear_reset_seen("RESET_SEEN cleared after scan mode");
+  root_cycles(200);
+  lose_dsp_clock("dsp_clk lost in functional mode after scan mode");
+  #500;
+  restart_dsp_clock("dsp_clk back in functional mode");
+  expect_reset_seen(1'b1, "STATUS after the clock loss in functional mode");
+  wait_clear_end(1, "end of the clear after the clock loss in functional mode");
+  load_table(1, "table load of pair b after the clear");
+  root_cycles(600);
+
+  // A slow dsp_clk is no loss. At 29 ns the toggle changes every 5.8
+  // ref_clk cycles, and the flag needs six without a change.
+  clear_reset_seen("RESET_SEEN clear before a slow dsp_clk");
+  dsp_period = 29.0;
+  root_cycles(200);
+  port_expect(read_packet(0, REG_PARAM), "PARAM read with dsp_clk at 29 ns", value);
+  check(pwr_awake == 4'b1111, $sformatf("pwr_awake is %04b with dsp_clk at 29 ns", pwr_awake));
+  expect_reset_seen(1'b0, "STATUS after dsp_clk ran at 29 ns");
+  dsp_period = 8.0;
+  root_cycles(20);
+
+  // Scan mode entered with the flag down: the pairs run on without a reset
+  enter_scan(1'b0, "entry with the flag down");
+  configure_sweep(8, "configuration after the entry with the flag down");
+  root_cycles(50);
+
   scan_watch = 1'b0;
-  $display("scan run: %0d scan_clk edges, outputs changed %0d times on dsp_clk, %0d on cfg_clk, %0d on ref_clk",
-           scan_edge, scan_changes[0], scan_changes[1], scan_changes[2]);
-  $display("scan run: %0d packets refused and sent again", scan_refused);
+  line_check = 1'b0;
+  $display("scan run: %0d root edges, outputs changed in scan mode %0d times on dsp_clk, %0d on cfg_clk, %0d on ref_clk",
+           root_edge, scan_changes[0], scan_changes[1], scan_changes[2]);
+  $display("scan run: %0d packets in scan mode, none sent again", scan_packets);
+  $display("scan run: %0d restored samples compared, %0d of them with a loaded word", value_checks, loaded_checks);
   check(scan_changes[0] > 0 && scan_changes[1] > 0 && scan_changes[2] > 0,
         "the outputs of a domain never changed in scan mode");
+  check(loaded_checks > 1000, "too few samples met a loaded word");
 endtask
 
 // =========================================================================
