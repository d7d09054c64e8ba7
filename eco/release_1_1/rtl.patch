--- a/rtl/blw_reg_bank.sv
+++ b/rtl/blw_reg_bank.sv
@@ -40,6 +40,8 @@
   // Levels of symbols -2 to +2 after reset
   localparam logic [11:0] LEVEL_RESET [5] = '{12'hC00, 12'hE00, 12'h000, 12'h200, 12'h400};
 
+  logic        reset_seen;
+  logic        reset_seen_clear;
   logic [11:0] level_phase0 [5];
   logic [11:0] level_phase1 [5];
   logic [4:0]  level_write;
@@ -90,6 +92,21 @@
     assign reg_level_p1[12*k +: 12] = level_phase1[k];
   end
 
+  // STATUS.RESET_SEEN
+  // A reset seen in the cycle of a clearing write wins, so that no pair
+  // reset can go unseen.
+  assign reset_seen_clear = write_enable && address == REG_STATUS && write_data[4];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b0;
+    end else if (pair_in_reset) begin
+      reset_seen <= 1'b1;
+    end else if (reset_seen_clear) begin
+      reset_seen <= 1'b0;
+    end
+  end
+
   // Read mux
   always_comb begin
     case (address)
@@ -100,7 +117,7 @@
       REG_LEVEL2:    read_data = {4'd0, level_phase1[2], 4'd0, level_phase0[2]};
       REG_LEVEL3:    read_data = {4'd0, level_phase1[3], 4'd0, level_phase0[3]};
       REG_LEVEL4:    read_data = {4'd0, level_phase1[4], 4'd0, level_phase0[4]};
-      REG_STATUS:    read_data = {28'd0, sts_idle, gate_open, pair_in_reset, sts_clearing};
+      REG_STATUS:    read_data = {27'd0, reset_seen, sts_idle, gate_open, pair_in_reset, sts_clearing};
       REG_ERR_POWER: read_data = {6'd0, sts_err_power};
       REG_GAIN:      read_data = {{16{sts_gain[15]}}, sts_gain};
       REG_BASELINE:  read_data = {{16{sts_baseline[15]}}, sts_baseline};
