diff -ruN a/model/blw_model_check.sv b/model/blw_model_check.sv
--- a/model/blw_model_check.sv
+++ b/model/blw_model_check.sv
@@ -106,6 +106,7 @@
     // Update cycle with decision +1: E0 = 520 - 512 = 8, E1 = 0 - 512
     pair = new();
     pins = quiet_pins();
+    pins.set.gain_mu  = 5'd8;
     pair.st.cleared   = 9'd300;
     pair.st.set       = pins.set;
     pair.st.dec       = 3'b001;
@@ -212,6 +213,50 @@
     slot.tick(stream, fire, 5000);
     expect_equal(slot.st.reset_reg, 1, "soft reset one edge later");
 
+    // RESET_SEEN through soft resets: a clear at an edge after a cycle in
+    // reset loses, a clear at the next edge wins, and a write with bit 4 low
+    // does nothing
+    command.register_address = REG_STATUS;
+    command.data = 32'h10;
+    slot.enqueue(command);
+    fire.cmd = 1'b1;
+    slot.tick(stream, fire, 6000);
+    fire = '0;
+    expect_equal(slot.read_register(REG_STATUS), 32'h16, "STATUS after a clear in reset");
+    command.register_address = REG_CTRL;
+    command.data = 32'h3;
+    slot.enqueue(command);
+    fire.cmd = 1'b1;
+    slot.tick(stream, fire, 7000);
+    fire = '0;
+    expect_equal(slot.read_register(REG_STATUS), 32'h16, "STATUS in the last cycle in reset");
+    slot.tick(stream, fire, 8000);
+    expect_equal(slot.read_register(REG_STATUS), 32'h14, "STATUS in the first cycle after the release");
+    command.register_address = REG_STATUS;
+    command.data = 32'h10;
+    slot.enqueue(command);
+    fire.cmd = 1'b1;
+    slot.tick(stream, fire, 9000);
+    fire = '0;
+    expect_equal(slot.read_register(REG_STATUS), 32'h0D, "STATUS after a clear in the first cycle out of reset");
+    command.register_address = REG_CTRL;
+    command.data = 32'h7;
+    slot.enqueue(command);
+    fire.cmd = 1'b1;
+    slot.tick(stream, fire, 10000);
+    fire = '0;
+    slot.tick(stream, fire, 11000);
+    expect_equal(slot.read_register(REG_STATUS), 32'h06, "STATUS in the first cycle of a soft reset");
+    slot.tick(stream, fire, 12000);
+    expect_equal(slot.read_register(REG_STATUS), 32'h16, "STATUS one edge into a soft reset");
+    command.register_address = REG_STATUS;
+    command.data = 32'hFFFF_FFEF;
+    slot.enqueue(command);
+    fire.cmd = 1'b1;
+    slot.tick(stream, fire, 13000);
+    fire = '0;
+    expect_equal(slot.read_register(REG_STATUS), 32'h16, "STATUS after a write with bit 4 low");
+
     if (errors == 0) $display("MODEL CHECK PASS");
     else $display("MODEL CHECK FAIL");
     $finish;
diff -ruN a/model/blw_model_pkg.sv b/model/blw_model_pkg.sv
--- a/model/blw_model_pkg.sv
+++ b/model/blw_model_pkg.sv
@@ -29,6 +29,9 @@
   localparam byte REG_GAIN      = 8'h12;
   localparam byte REG_BASELINE  = 8'h13;
 
+  // STATUS bit that a pair reset sets and a write of 1 clears
+  localparam int  RESET_SEEN_BIT = 4;
+
   localparam logic [31:0] RESET_CTRL  = 32'h0000_0003;
   localparam logic [31:0] RESET_PARAM = 32'h060A_0408;
   localparam logic [31:0] RESET_LEVEL [5] = '{32'h0C00_0C00, 32'h0E00_0E00, 32'h0000_0000,
diff -ruN a/model/blw_slot_model.svh b/model/blw_slot_model.svh
--- a/model/blw_slot_model.svh
+++ b/model/blw_slot_model.svh
@@ -26,6 +26,7 @@
   logic [2:0]        ctrl;
   logic [31:0]       param;
   logic [4:0][31:0]  level;
+  logic              reset_seen;
 
   // pair reset
   logic              hold;
@@ -205,7 +206,7 @@
     case (register_address)
       REG_CTRL:      return {29'b0, st.ctrl};
       REG_PARAM:     return st.param;
-      REG_STATUS:    return p.status_bits() | {29'b0, st.gate_en, st.reset_reg, 1'b0};
+      REG_STATUS:    return p.status_bits() | {27'b0, st.reset_seen, 1'b0, st.gate_en, st.reset_reg, 1'b0};
       REG_ERR_POWER: return {6'b0, p.err_power()};
       REG_GAIN:      return {{16{p.gain()[15]}}, p.gain()};
       REG_BASELINE:  return {{16{p.baseline()[15]}}, p.baseline()};
@@ -226,6 +227,7 @@
         else if (command.register_address == REG_PARAM) st.param = value;
         else if (command.register_address >= REG_LEVEL0 && command.register_address < REG_LEVEL0 + 5)
           st.level[command.register_address - REG_LEVEL0] = value;
+        else if (command.register_address == REG_STATUS && command.data[RESET_SEEN_BIT]) st.reset_seen = 1'b0;
         complete(command.kind, command.packet, 1'b0, '0, command.last);
       end
       CMD_READ:
@@ -327,6 +329,11 @@
       st.release_min = old.release_min - 1;
     end
     st.reset_reg = st.hold || old.ctrl[2];
+
+    // RESET_SEEN takes the pair reset of the cycle before the edge, which
+    // wins over a clearing write at the same edge
+    if (old.reset_reg) st.reset_seen = 1'b1;
+
     entered_reset = st.reset_reg && !old.reset_reg;
     if (entered_reset) pair_reset();
     if (!st.reset_reg) st.ack_ignore = 1'b0;
