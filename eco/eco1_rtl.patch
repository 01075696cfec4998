--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -3,7 +3,8 @@
 // cycle, so the access phase presents what the setup phase decoded and no
 // port-to-port path exists. Writes complete in the access phase without
 // wait states. A START write is refused with an error when the setup phase
-// finds a frame or a start in progress or the core in reset.
+// finds a frame or a start in progress or the core in reset. OVERFLOW_SEEN
+// holds a truncated frame's report until software clears it.
 module apb_regs
   import gdc_pkg::*;
 #(
@@ -102,11 +103,12 @@
 
   // Read mux
   logic [31:0] read_value;
+  logic        overflow_seen;
 
   always_comb begin
     case (index)
-      5'(STATUS):    read_value = {8'd0, status_frame_count, 12'd0, status_core_reset, status_overflow,
-                                   status_start_pending, status_busy};
+      5'(STATUS):    read_value = {8'd0, status_frame_count, 11'd0, overflow_seen, status_core_reset,
+                                   status_overflow, status_start_pending, status_busy};
       5'(OUT_SIZE):  read_value = {4'd0, out_height, 4'd0, out_width};
       5'(SRC_SIZE):  read_value = {3'd0, src_height, 3'd0, src_width};
       5'(R00):       read_value = {8'd0, r00};
@@ -226,6 +228,24 @@
     border_v <= write_data[23:16];
   end
 
+  // Sticky overflow
+  // A frame has ended with a truncated leaf when BUSY falls while OVERFLOW is
+  // set. Both come through synchronizers of their own, and the plan shows that
+  // OVERFLOW is always seen by then. The two flops have no reset pin, so each
+  // reset clears the flag through its data, and the last BUSY is held
+  // inverted as idle_last.
+  logic idle_last;
+  logic truncated_end;
+  logic clear_seen;
+
+  assign truncated_end = ~idle_last & ~status_busy & status_overflow;
+  assign clear_seen = access & apb_pwrite & ~bad_access_q & (index_q == 5'(CTRL)) & ~apb_pslverr & apb_pwdata[1];
+
+  always_ff @(posedge pclk) begin
+    idle_last <= ~status_busy;
+    overflow_seen <= ~status_core_reset & ~prst & (truncated_end | (overflow_seen & ~clear_seen));
+  end
+
   assign cfg_p.out_width = out_width;
   assign cfg_p.out_height = out_height;
   assign cfg_p.src_width = src_width;
--- a/rtl/cdc.sv
+++ b/rtl/cdc.sv
@@ -162,4 +162,11 @@
     assign status_frame_count[i] = ^frame_gray_p[7:i];
   end
 
+  // OVERFLOW_SEEN combines the busy and overflow synchronizers. When BUSY
+  // falls in pclk, the synchronized overflow must already equal the fill's
+  // bit, which stays put until the next START. A core reset clears the bit
+  // in clk before pclk sees it, so the check rests from the reset pin on.
+  assert property (@(posedge pclk) disable iff (core_reset_async | status_core_reset)
+    $fell(status_busy) |-> status_overflow == overflow);
+
 endmodule
