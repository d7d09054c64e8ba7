diff --git a/rtl/blw_power_ctrl.sv b/rtl/blw_power_ctrl.sv
--- a/rtl/blw_power_ctrl.sv
+++ b/rtl/blw_power_ctrl.sv
@@ -5,6 +5,7 @@
 module blw_power_ctrl (
   input  logic       clk,
   input  logic       rst_n,
+  input  logic       scan_mode,
 
   // Port requests
   input  logic [3:0] pwr_stop,
@@ -48,6 +49,12 @@ module blw_power_ctrl (
 
   // The flag rises after six cycles without a change. At 125 MHz the toggle
   // changes every 1.6 cycles of ref_clk.
+  //
+  // From release 1.3 the flag loads 0 at every edge while scan_mode is 1
+  // (its clock is then scan_clk, and scan_en is 0 outside shift): every
+  // clock root takes scan_clk in scan mode, so the toggle would stand still
+  // for eight edges in sixteen and raise a false flag, which refuses every
+  // packet. While scan_mode is 0 the flag behaves as in release 1.2.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       toggle_last   <= 1'b0;
@@ -64,6 +71,9 @@ module blw_power_ctrl (
           clock_lost <= 1'b1;
         end
       end
+      if (scan_mode) begin
+        clock_lost <= 1'b0;
+      end
     end
   end
 
diff --git a/rtl/blw_top.sv b/rtl/blw_top.sv
--- a/rtl/blw_top.sv
+++ b/rtl/blw_top.sv
@@ -243,6 +243,7 @@ module blw_top
   blw_power_ctrl u_power_ctrl (
     .clk          (ref_clk_root),
     .rst_n        (ref_rst_n),
+    .scan_mode    (scan_mode),
     .pwr_stop     (pwr_stop),
     .pwr_lpi      (pwr_lpi),
     .pwr_awake    (pwr_awake),
