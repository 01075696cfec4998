--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -3,8 +3,10 @@
 // cycle, so the access phase presents what the setup phase decoded and no
 // port-to-port path exists. Writes complete in the access phase without
 // wait states. A START write is refused with an error when the setup phase
-// finds a frame or a start in progress or the core in reset. OVERFLOW_SEEN
-// holds a truncated frame's report until software clears it.
+// finds a start in progress or the core in reset, and one written during a
+// frame waits for it to end. While a START waits, configuration writes are
+// refused. OVERFLOW_SEEN holds a truncated frame's report until software
+// clears it, and IRQ_STATUS holds the core's events for the interrupt.
 module apb_regs
   import gdc_pkg::*;
 #(
@@ -21,11 +23,17 @@
   output logic [31:0] apb_prdata,
   output logic        apb_pready,
   output logic        apb_pslverr,
+  output logic        irq,
+  input  logic        start_request,
   input  logic        status_busy,
   input  logic        status_start_pending,
+  input  logic        status_start_queued,
   input  logic        status_overflow,
   input  logic        status_core_reset,
   input  logic [7:0]  status_frame_count,
+  input  logic        event_frame_end,
+  input  logic        event_start_taken,
+  input  logic        event_truncated,
   output cfg_t        cfg_p,
   output logic        start_write
 );
@@ -59,7 +67,11 @@
   localparam int THRESH = 25;
   localparam int BORDER = 26;
   localparam int ID = 27;
+  localparam int IRQ_STATUS = 28;
+  localparam int IRQ_ENABLE = 29;
+  localparam int VERSION = 30;
   localparam logic [23:0] ID_CODE = 24'h474443;
+  localparam logic [31:0] VERSION_CODE = 32'h00000500;
 
   // Stored fields
   logic [11:0] out_width;
@@ -96,19 +108,23 @@
   logic [4:0] index;
   logic       mapped;
   logic       read_only;
+  logic       config_word;
 
   assign index = apb_paddr[6:2];
-  assign mapped = (apb_paddr[11:7] == 5'd0) & (apb_paddr[1:0] == 2'd0) & (index <= 5'(ID));
-  assign read_only = (index == 5'(STATUS)) | (index == 5'(ID));
+  assign mapped = (apb_paddr[11:7] == 5'd0) & (apb_paddr[1:0] == 2'd0) & (index <= 5'(VERSION));
+  assign read_only = (index == 5'(STATUS)) | (index == 5'(ID)) | (index == 5'(VERSION));
+  assign config_word = (index >= 5'(OUT_SIZE)) & (index <= 5'(BORDER));
 
   // Read mux
   logic [31:0] read_value;
   logic        overflow_seen;
+  logic [2:0]  irq_status;
+  logic [2:0]  irq_enable;
 
   always_comb begin
     case (index)
-      5'(STATUS):    read_value = {8'd0, status_frame_count, 11'd0, overflow_seen, status_core_reset,
-                                   status_overflow, status_start_pending, status_busy};
+      5'(STATUS):    read_value = {8'd0, status_frame_count, 10'd0, status_start_queued, overflow_seen,
+                                   status_core_reset, status_overflow, status_start_pending, status_busy};
       5'(OUT_SIZE):  read_value = {4'd0, out_height, 4'd0, out_width};
       5'(SRC_SIZE):  read_value = {3'd0, src_height, 3'd0, src_width};
       5'(R00):       read_value = {8'd0, r00};
@@ -135,33 +151,39 @@
       5'(THRESH):    read_value = {16'd0, thresh};
       5'(BORDER):    read_value = {8'd0, border_v, border_u, border_y};
       5'(ID):        read_value = {ID_CODE, 8'(LANES)};
+      5'(IRQ_STATUS): read_value = {29'd0, irq_status};
+      5'(IRQ_ENABLE): read_value = {29'd0, irq_enable};
+      5'(VERSION):   read_value = VERSION_CODE;
       default:       read_value = 32'd0;
     endcase
   end
 
   // Setup phase capture
-  logic       start_request;
+  logic       start_written;
   logic       start_refused;
   logic       frame_empty;
+  logic       write_refused;
   logic [4:0] index_q;
   logic       bad_access_q;
   logic       start_request_q;
 
-  assign start_request = apb_pwrite & mapped & (index == 5'(CTRL)) & apb_pwdata[0];
+  assign start_written = apb_pwrite & mapped & (index == 5'(CTRL)) & apb_pwdata[0];
   // A frame with no tile or no source pixel would never end, so its START is
   // refused as well. This also catches a START held through an APB reset.
   assign frame_empty = (out_width[11:5] == 7'd0) | (out_height[11:5] == 7'd0)
                      | (src_width[12:1] == 12'd0) | (src_height == 13'd0);
-  assign start_refused = status_busy | status_start_pending | status_core_reset | frame_empty;
+  assign start_refused = status_start_pending | status_core_reset | frame_empty;
+  // The waiting START has not captured the configuration yet
+  assign write_refused = apb_pwrite & config_word & status_start_queued;
 
   // pslverr comes straight from a flop, because the APB budgets leave no
   // time for a path from psel or penable to the port.
   always_ff @(posedge pclk) begin
     apb_prdata <= mapped ? read_value : 32'd0;
     index_q <= index;
-    bad_access_q <= ~mapped | (apb_pwrite & read_only);
-    start_request_q <= start_request & ~start_refused;
-    apb_pslverr <= apb_psel & (~mapped | (apb_pwrite & read_only) | (start_request & start_refused));
+    bad_access_q <= ~mapped | (apb_pwrite & read_only) | write_refused;
+    start_request_q <= start_written & ~start_refused;
+    apb_pslverr <= apb_psel & (~mapped | (apb_pwrite & read_only) | write_refused | (start_written & start_refused));
   end
 
   // Access phase
@@ -175,15 +197,19 @@
   logic [28:0] write_data;
   logic [26:2] write_word;
   logic [26:2] gclk_word;
+  logic        config_reset;
 
   assign write_data = prst ? 29'd0 : apb_pwdata[28:0];
+  // The APB reset clears the request first and the configuration from the
+  // next edge on, so a request already in flight still finds its registers.
+  assign config_reset = prst & ~start_request;
 
   for (genvar i = OUT_SIZE; i <= BORDER; i++) begin : gen_word
     assign write_word[i] = access & apb_pwrite & ~bad_access_q & (index_q == 5'(i));
 
     clock_gate u_gate_word (
       .clk(pclk),
-      .enable(prst | write_word[i]),
+      .enable(config_reset | write_word[i]),
       .test_enable(scan_en),
       .gclk(gclk_word[i])
     );
@@ -229,21 +255,47 @@
   end
 
   // Sticky overflow
-  // A frame has ended with a truncated leaf when BUSY falls while OVERFLOW is
-  // set. Both come through synchronizers of their own, and the plan shows that
-  // OVERFLOW is always seen by then. The two flops have no reset pin, so each
-  // reset clears the flag through its data, and the last BUSY is held
-  // inverted as idle_last.
-  logic idle_last;
-  logic truncated_end;
+  // A truncated frame's end comes as its own event from the core, because a
+  // queued frame keeps BUSY high across the end. The flop has no reset pin,
+  // so each reset clears the flag through its data.
   logic clear_seen;
 
-  assign truncated_end = ~idle_last & ~status_busy & status_overflow;
   assign clear_seen = access & apb_pwrite & ~bad_access_q & (index_q == 5'(CTRL)) & ~apb_pslverr & apb_pwdata[1];
 
   always_ff @(posedge pclk) begin
-    idle_last <= ~status_busy;
-    overflow_seen <= ~status_core_reset & ~prst & (truncated_end | (overflow_seen & ~clear_seen));
+    overflow_seen <= ~status_core_reset & ~prst & (event_truncated | (overflow_seen & ~clear_seen));
+  end
+
+  // Interrupt
+  // The enables are gated like the configuration words. The irq flop takes
+  // the next values of both registers, so it follows them at the same edge.
+  logic       write_irq_status;
+  logic       write_irq_enable;
+  logic [2:0] irq_events;
+  logic [2:0] irq_status_next;
+  logic [2:0] irq_enable_next;
+  logic       gclk_irq_enable;
+
+  assign write_irq_status = access & apb_pwrite & ~bad_access_q & (index_q == 5'(IRQ_STATUS));
+  assign write_irq_enable = access & apb_pwrite & ~bad_access_q & (index_q == 5'(IRQ_ENABLE));
+  assign irq_events = {event_truncated, event_start_taken, event_frame_end};
+  assign irq_status_next = prst ? 3'd0 : irq_events | (irq_status & ~({3{write_irq_status}} & apb_pwdata[2:0]));
+  assign irq_enable_next = (prst | write_irq_enable) ? write_data[2:0] : irq_enable;
+
+  clock_gate u_gate_irq_enable (
+    .clk(pclk),
+    .enable(prst | write_irq_enable),
+    .test_enable(scan_en),
+    .gclk(gclk_irq_enable)
+  );
+
+  always_ff @(posedge gclk_irq_enable) begin
+    irq_enable <= write_data[2:0];
+  end
+
+  always_ff @(posedge pclk) begin
+    irq_status <= irq_status_next;
+    irq <= |(irq_status_next & irq_enable_next);
   end
 
   assign cfg_p.out_width = out_width;
--- a/rtl/cdc.sv
+++ b/rtl/cdc.sv
@@ -1,8 +1,11 @@
 // Crossings between the APB clock and the core clock. A START raises a
 // request that is synchronized into clk, where the core captures the
-// configuration, pulses start a cycle later and acknowledges. Busy, overflow
-// and the Gray frame count return through synchronizers, and the core reset
-// is synchronized into pclk to clear the request and refuse new starts.
+// configuration, pulses start a cycle later and acknowledges. A request that
+// arrives during a frame waits until the frame ends and is then captured at
+// once, so busy stays high from one frame to the next. Busy, overflow and the
+// Gray frame count return through synchronizers, the frame end and truncation
+// events as toggles, and the core reset is synchronized into pclk to clear
+// the request and refuse new starts.
 module cdc
   import gdc_pkg::*;
 (
@@ -20,11 +23,16 @@
   input  logic       overflow,
   output cfg_t       cfg,
   output logic       start,
+  output logic       start_request,
   output logic       status_busy,
   output logic       status_start_pending,
+  output logic       status_start_queued,
   output logic       status_overflow,
   output logic       status_core_reset,
-  output logic [7:0] status_frame_count
+  output logic [7:0] status_frame_count,
+  output logic       event_frame_end,
+  output logic       event_start_taken,
+  output logic       event_truncated
 );
 
   // Core reset in pclk. Its users take it one flop after the synchronizer,
@@ -57,11 +65,24 @@
   end
 
   assign status_start_pending = request | acknowledge_p;
+  assign start_request = request;
+
+  // A START accepted during a frame waits for the core to take it
+  always_ff @(posedge pclk) begin
+    if (prst | status_core_reset)
+      status_start_queued <= 1'b0;
+    else if (start_write & status_busy)
+      status_start_queued <= 1'b1;
+    else if (acknowledge_p)
+      status_start_queued <= 1'b0;
+  end
 
   // Request in clk
   logic request_c;
   logic launch;
   logic capture;
+  logic busy;
+  logic ended;
 
   // The APB reset holds the request from clk as soon as presetn falls, so a
   // START written at the pclk edge where apb_pready already refuses it never
@@ -77,7 +98,9 @@
     .q(request_c)
   );
 
-  assign capture = request_c & ~acknowledge & ~launch;
+  // A waiting request is taken in the cycle after frame_done, when no unit
+  // reads the shadow registers for the old frame any more.
+  assign capture = request_c & ~acknowledge & ~launch & (~busy | ended);
 
   // The shadow registers also load during a core reset, so they never stay
   // unknown. The request can only rise while the APB registers are still, so
@@ -95,8 +118,7 @@
     cfg <= cfg_p;
   end
 
-  // Start, acknowledge, busy and frame count
-  logic       busy;
+  // Start, acknowledge, busy, frame count and event toggles
   logic [7:0] frame_gray;
   logic [7:0] frame_binary;
   logic [7:0] frame_next;
@@ -105,6 +127,9 @@
     assign frame_binary[i] = ^frame_gray[7:i];
   end
 
+  logic       end_toggle;
+  logic       truncated_toggle;
+
   assign frame_next = frame_binary + 8'd1;
 
   always_ff @(posedge clk) begin
@@ -113,15 +138,21 @@
       start <= 1'b0;
       acknowledge <= 1'b0;
       busy <= 1'b0;
+      ended <= 1'b0;
       frame_gray <= 8'd0;
+      end_toggle <= 1'b0;
+      truncated_toggle <= 1'b0;
     end
     else begin
       launch <= capture;
       start <= launch;
       acknowledge <= launch | (acknowledge & request_c);
-      busy <= launch | (busy & ~frame_done);
+      busy <= launch | capture | (busy & ~ended);
+      ended <= frame_done;
       if (frame_done)
         frame_gray <= frame_next ^ (frame_next >> 1);
+      end_toggle <= end_toggle ^ frame_done;
+      truncated_toggle <= truncated_toggle ^ (frame_done & overflow);
     end
   end
 
@@ -162,11 +193,58 @@
     assign status_frame_count[i] = ^frame_gray_p[7:i];
   end
 
-  // OVERFLOW_SEEN combines the busy and overflow synchronizers. When BUSY
-  // falls in pclk, the synchronized overflow must already equal the fill's
-  // bit, which stays put until the next START. A core reset clears the bit
-  // in clk before pclk sees it, so the check rests from the reset pin on.
+  // Events in pclk
+  logic end_toggle_p;
+  logic truncated_toggle_p;
+  logic end_last;
+  logic truncated_last;
+  logic start_pending_last;
+
+  sync_bit u_sync_end (
+    .clk(pclk),
+    .rst(status_core_reset),
+    .d(end_toggle),
+    .q(end_toggle_p)
+  );
+
+  sync_bit u_sync_truncated (
+    .clk(pclk),
+    .rst(status_core_reset),
+    .d(truncated_toggle),
+    .q(truncated_toggle_p)
+  );
+
+  // The toggles return to 0 through a core reset, and the last values clear
+  // with them, so no event is taken from that return.
+  always_ff @(posedge pclk) begin
+    if (status_core_reset) begin
+      end_last <= 1'b0;
+      truncated_last <= 1'b0;
+    end
+    else begin
+      end_last <= end_toggle_p;
+      truncated_last <= truncated_toggle_p;
+    end
+  end
+
+  always_ff @(posedge pclk) begin
+    if (prst | status_core_reset)
+      start_pending_last <= 1'b0;
+    else
+      start_pending_last <= status_start_pending;
+  end
+
+  assign event_frame_end = (end_toggle_p ^ end_last) & ~status_core_reset;
+  assign event_truncated = (truncated_toggle_p ^ truncated_last) & ~status_core_reset;
+  assign event_start_taken = start_pending_last & ~status_start_pending & ~status_core_reset & ~prst;
+
+  // FRAME_TRUNCATED and OVERFLOW_SEEN rest on the truncation toggle, which
+  // flips with the end toggle at one clk edge. The two synchronizers resolve
+  // apart, so a truncation event must meet an end event at the edge before,
+  // at the same edge or at the next. A core reset clears both toggles in clk,
+  // and either synchronizer may see a flip just before it, so the check rests
+  // from the reset pin on.
   assert property (@(posedge pclk) disable iff (core_reset_async | status_core_reset)
-    $fell(status_busy) |-> status_overflow == overflow);
+    $past(event_truncated) |-> $past(event_frame_end, 2) | $past(event_frame_end) | event_frame_end);
 
 endmodule
--- a/rtl/gdc.sv
+++ b/rtl/gdc.sv
@@ -39,6 +39,7 @@
   output logic [31:0]  apb_prdata,
   output logic         apb_pready,
   output logic         apb_pslverr,
+  output logic         irq,
 
   input  logic         scan_en,
   input  logic         test_mode,
@@ -96,24 +97,31 @@
   logic fill_req_valid;
   logic fill_beat_ready;
   logic regs_pready;
+  logic regs_irq;
 
   assign pix_valid = pack_pix_valid & ~rst_async;
   assign src_req_valid = fill_req_valid & ~rst_async;
   assign src_beat_ready = fill_beat_ready & ~rst_async;
   assign apb_pready = regs_pready & ~prst_async;
+  assign irq = regs_irq & ~prst_async;
 
   // Configuration registers and crossing
   cfg_t       cfg_p;
   cfg_t       cfg;
   logic       start_write;
+  logic       start_request;
   logic       start;
   logic       frame_done;
   logic       overflow;
   logic       status_busy;
   logic       status_start_pending;
+  logic       status_start_queued;
   logic       status_overflow;
   logic       status_core_reset;
   logic [7:0] status_frame_count;
+  logic       event_frame_end;
+  logic       event_start_taken;
+  logic       event_truncated;
 
   apb_regs #(.LANES(LANES)) u_apb_regs (
     .pclk(pclk),
@@ -127,11 +135,17 @@
     .apb_prdata(apb_prdata),
     .apb_pready(regs_pready),
     .apb_pslverr(apb_pslverr),
+    .irq(regs_irq),
+    .start_request(start_request),
     .status_busy(status_busy),
     .status_start_pending(status_start_pending),
+    .status_start_queued(status_start_queued),
     .status_overflow(status_overflow),
     .status_core_reset(status_core_reset),
     .status_frame_count(status_frame_count),
+    .event_frame_end(event_frame_end),
+    .event_start_taken(event_start_taken),
+    .event_truncated(event_truncated),
     .cfg_p(cfg_p),
     .start_write(start_write)
   );
@@ -151,11 +165,16 @@
     .overflow(overflow),
     .cfg(cfg),
     .start(start),
+    .start_request(start_request),
     .status_busy(status_busy),
     .status_start_pending(status_start_pending),
+    .status_start_queued(status_start_queued),
     .status_overflow(status_overflow),
     .status_core_reset(status_core_reset),
-    .status_frame_count(status_frame_count)
+    .status_frame_count(status_frame_count),
+    .event_frame_end(event_frame_end),
+    .event_start_taken(event_start_taken),
+    .event_truncated(event_truncated)
   );
 
   // Stall causes and their regional replicas
@@ -604,4 +623,41 @@
     .frame_done(frame_done)
   );
 
+  // Units at start
+  // Only the fill and the tile walk clear state on start, and a queued frame
+  // starts three cycles after the last group, so every other unit must be
+  // empty by then.
+  front_end_idle: assert property (@(posedge clk) disable iff (rst) start |->
+    !eval_req_valid && u_proj_eval.node_valid == '0 && !u_proj_eval.resp_valid
+    && !u_node_store.reading && !u_node_store.data_valid
+    && u_curve_check.phase == '0 && !u_curve_check.sum_busy && !u_curve_check.diff_pending
+    && !u_curve_check.test_pending && !u_curve_check.foot_busy && !u_curve_check.foot_feed
+    && !u_curve_check.foot_point_valid
+    && u_curve_check.u_queue.fill_count == '0 && u_curve_check.u_queue.setup_count == '0);
+
+  fill_idle: assert property (@(posedge clk) disable iff (rst) start |->
+    u_fill.state == '0 && u_fill.setup_pending == '0 && u_fill.request_pending == '0
+    && u_fill.beat_pending == '0 && !u_fill.request_valid && u_fill.owed == '0 && !fill_beat_ready);
+
+  line_cache_idle: assert property (@(posedge clk) disable iff (rst) start |->
+    u_fill.half_open == 2'b11 && u_fill.half_ready == '0
+    && !u_line_cache.lookup_valid && !u_line_cache.address_valid && u_line_cache.left == '0
+    && !u_line_cache.read_valid && !u_line_cache.out_valid);
+
+  for (genvar bank = 0; bank < 4; bank++) begin : g_window_idle
+    window_idle: assert property (@(posedge clk) disable iff (rst) start |->
+      !u_line_cache.g_windows[bank].u_window_y.r_valid && !u_line_cache.g_windows[bank].u_window_y.s_valid
+      && !u_line_cache.g_windows[bank].u_window_c.r_valid && !u_line_cache.g_windows[bank].u_window_c.s_valid);
+  end
+
+  tile_setup_idle: assert property (@(posedge clk) disable iff (rst) start |->
+    !u_tile_setup.shadow_valid && u_tile_setup.phase == '0 && !u_tile_setup.coord_valid && !grp_valid);
+
+  for (genvar k = 0; k < LANES; k++) begin : g_lane_idle
+    lane_idle: assert property (@(posedge clk) disable iff (rst) start |-> !g_lane[k].u_lane.multiply_valid);
+  end
+
+  out_pack_idle: assert property (@(posedge clk) disable iff (rst) start |->
+    !u_out_pack.multiply_valid && !u_out_pack.sum_valid && !u_out_pack.out_full && !u_out_pack.skid_full);
+
 endmodule
