--- a/rtl/cache_ram.sv
+++ b/rtl/cache_ram.sv
@@ -22,12 +22,26 @@
     .gclk(read_clk)
   );
 
+  // The write port is clocked only when it writes. The macro draws its clock
+  // energy on every edge of the write clock, with or without its enable, and
+  // about nine cycles in ten carry no write on the workload. The macro still
+  // sees its enable, so an edge that scan shift forces through writes nothing
+  // more than before.
+  logic write_clk;
+
+  clock_gate u_gate_write (
+    .clk(clk),
+    .enable(wen),
+    .test_enable(scan_en),
+    .gclk(write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
     .rclk(read_clk),
     .ren_in(ren),
     .raddr_in(raddr),
     .rdata_out(rdata),
-    .wclk(clk),
+    .wclk(write_clk),
     .wen_in(wen),
     .waddr_in(waddr),
     .wdata_in(wdata),
--- a/rtl/proj_eval.sv
+++ b/rtl/proj_eval.sv
@@ -6,7 +6,9 @@
 // runs the lens polynomial, and a rotating CORDIC turns the lens radius back
 // to the azimuth. Every resource is busy in fixed phases of the round, so
 // seven evaluations are in flight and each answer leaves 56 cycles after its
-// request. A stall freezes everything, the phase ring included.
+// request. A stall freezes everything, the phase ring included. While no
+// request is in flight or entering, the data path holds, its operands are
+// forced to zero, and only the phase ring runs.
 module proj_eval
   import gdc_pkg::*;
 (
@@ -44,13 +46,23 @@
 
   assign advance = !stall;
 
+  // The data path runs while an evaluation is in flight or enters this
+  // cycle. An evaluation reads nothing that an earlier one left, so the
+  // values held through an idle stretch are never used.
+  logic [6:0] node_valid;
+  logic busy;
+  logic gclk_data;
+
+  assign busy = req_valid | (|node_valid);
+
   clock_gate u_gate_run (.clk(clk), .enable(rst | advance), .test_enable(scan_en), .gclk(gclk_run));
-  clock_gate u_gate_phase0 (.clk(clk), .enable(rst | (advance & at[0])), .test_enable(scan_en), .gclk(gclk_phase0));
-  clock_gate u_gate_phase1 (.clk(clk), .enable(rst | (advance & at[1])), .test_enable(scan_en), .gclk(gclk_phase1));
-  clock_gate u_gate_phase2 (.clk(clk), .enable(rst | (advance & at[2])), .test_enable(scan_en), .gclk(gclk_phase2));
-  clock_gate u_gate_phase4 (.clk(clk), .enable(rst | (advance & at[4])), .test_enable(scan_en), .gclk(gclk_phase4));
-  clock_gate u_gate_phase6 (.clk(clk), .enable(rst | (advance & at[6])), .test_enable(scan_en), .gclk(gclk_phase6));
-  clock_gate u_gate_phase7 (.clk(clk), .enable(rst | (advance & at[7])), .test_enable(scan_en), .gclk(gclk_phase7));
+  clock_gate u_gate_data (.clk(clk), .enable(rst | (advance & busy)), .test_enable(scan_en), .gclk(gclk_data));
+  clock_gate u_gate_phase0 (.clk(clk), .enable(rst | (advance & busy & at[0])), .test_enable(scan_en), .gclk(gclk_phase0));
+  clock_gate u_gate_phase1 (.clk(clk), .enable(rst | (advance & busy & at[1])), .test_enable(scan_en), .gclk(gclk_phase1));
+  clock_gate u_gate_phase2 (.clk(clk), .enable(rst | (advance & busy & at[2])), .test_enable(scan_en), .gclk(gclk_phase2));
+  clock_gate u_gate_phase4 (.clk(clk), .enable(rst | (advance & busy & at[4])), .test_enable(scan_en), .gclk(gclk_phase4));
+  clock_gate u_gate_phase6 (.clk(clk), .enable(rst | (advance & busy & at[6])), .test_enable(scan_en), .gclk(gclk_phase6));
+  clock_gate u_gate_phase7 (.clk(clk), .enable(rst | (advance & busy & at[7])), .test_enable(scan_en), .gclk(gclk_phase7));
 
   // The operand selects and the CORDIC shifts and loads come straight from
   // flops, so each CORDIC keeps its own copy of the phase.
@@ -61,6 +73,34 @@
   logic incidence_load;
   logic source_load;
 
+  // Operand phase: the phase ring while an evaluation is in flight or may
+  // enter, else zero, so that the multipliers and CORDICs see constant
+  // inputs through an idle stretch. It is a register of its own, so the
+  // operand selects start from flops as they did from the ring.
+  logic [7:0] operand_at;
+  logic [6:0] node_valid_next;
+  logic operand_active_next;
+
+  assign node_valid_next = at[0] ? {node_valid[5:0], req_valid} : node_valid;
+  assign operand_active_next = at[7] | (|node_valid_next);
+
+  logic [2:0] operand_azimuth_step;
+  logic [2:0] operand_incidence_step;
+  logic [2:0] operand_source_step;
+
+  always_ff @(posedge gclk_run)
+    if (rst) begin
+      operand_at <= 8'b0000_0001;
+      operand_azimuth_step <= 3'd6;
+      operand_incidence_step <= 3'd4;
+      operand_source_step <= 3'd2;
+    end else begin
+      operand_at <= {at[6:0], at[7]} & {8{operand_active_next}};
+      operand_azimuth_step <= (azimuth_step + 3'd1) & {3{operand_active_next}};
+      operand_incidence_step <= (incidence_step + 3'd1) & {3{operand_active_next}};
+      operand_source_step <= (source_step + 3'd1) & {3{operand_active_next}};
+    end
+
   always_ff @(posedge gclk_run)
     if (rst) begin
       at <= 8'b0000_0001;
@@ -115,7 +155,6 @@
   endfunction
 
   // Node chain, one entry a round
-  logic [6:0] node_valid;
   logic [6:0][7:0] node_tag;
   logic [6:2] node_flip;
   logic [6:4] node_invalid;
@@ -166,22 +205,22 @@
   logic signed [45:0] rotate_addend;
   logic signed [45:0] rotate_sum;
 
-  assign rotate_a = ({21{at[2] | at[5]}} & ray_x)
-                  | ({21{at[3] | at[6]}} & ray_y)
-                  | ({21{at[4] | at[7]}} & ray_z);
-
-  assign rotate_b = ({24{at[2]}} & cfg.r00)
-                  | ({24{at[3]}} & cfg.r01)
-                  | ({24{at[4]}} & cfg.r02)
-                  | ({24{at[5]}} & cfg.r10)
-                  | ({24{at[6]}} & cfg.r11)
-                  | ({24{at[7]}} & cfg.r12);
+  assign rotate_a = ({21{operand_at[2] | operand_at[5]}} & ray_x)
+                  | ({21{operand_at[3] | operand_at[6]}} & ray_y)
+                  | ({21{operand_at[4] | operand_at[7]}} & ray_z);
+
+  assign rotate_b = ({24{operand_at[2]}} & cfg.r00)
+                  | ({24{operand_at[3]}} & cfg.r01)
+                  | ({24{operand_at[4]}} & cfg.r02)
+                  | ({24{operand_at[5]}} & cfg.r10)
+                  | ({24{operand_at[6]}} & cfg.r11)
+                  | ({24{operand_at[7]}} & cfg.r12);
 
   // half an LSB of x' starts each row
-  assign rotate_addend = (at[3] | at[6]) ? 46'sd32768 : rotate_sum;
+  assign rotate_addend = (operand_at[3] | operand_at[6]) ? 46'sd32768 : rotate_sum;
 
   proj_mul #(.A_WIDTH(21), .B_WIDTH(24), .LOW_WIDTH(12), .P_WIDTH(46)) u_mul_rotate (
-    .clk(gclk_run),
+    .clk(gclk_data),
     .a(rotate_a),
     .b(rotate_b),
     .addend(rotate_addend),
@@ -199,29 +238,29 @@
   logic [23:0] theta_scale;
 
   // phases 1 and 3 are free and multiply zeros
-  assign shared_a = ({28{at[5]}} & 28'(ray_x))
-                  | ({28{at[6]}} & 28'(ray_y))
-                  | ({28{at[7]}} & 28'(ray_z))
-                  | ({28{at[0]}} & {4'd0, cfg.scale})
-                  | ({28{at[2]}} & rho_raw)
-                  | ({28{at[4]}} & {4'd0, theta});
-
-  assign shared_b = ({25{at[5]}} & 25'(cfg.r20))
-                  | ({25{at[6]}} & 25'(cfg.r21))
-                  | ({25{at[7]}} & 25'(cfg.r22))
-                  | ({25{at[0] | at[2]}} & {1'b0, INV_GAIN})
-                  | ({25{at[4]}} & {1'b0, scale_gain});
+  assign shared_a = ({28{operand_at[5]}} & 28'(ray_x))
+                  | ({28{operand_at[6]}} & 28'(ray_y))
+                  | ({28{operand_at[7]}} & 28'(ray_z))
+                  | ({28{operand_at[0]}} & {4'd0, cfg.scale})
+                  | ({28{operand_at[2]}} & rho_raw)
+                  | ({28{operand_at[4]}} & {4'd0, theta});
+
+  assign shared_b = ({25{operand_at[5]}} & 25'(cfg.r20))
+                  | ({25{operand_at[6]}} & 25'(cfg.r21))
+                  | ({25{operand_at[7]}} & 25'(cfg.r22))
+                  | ({25{operand_at[0] | operand_at[2]}} & {1'b0, INV_GAIN})
+                  | ({25{operand_at[4]}} & {1'b0, scale_gain});
 
   always_comb
-    if (at[6])
+    if (operand_at[6])
       shared_addend = 52'sd32768;
-    else if (at[7] | at[0])
+    else if (operand_at[7] | operand_at[0])
       shared_addend = shared_product;
     else
       shared_addend = 52'sd8388608;
 
   proj_mul #(.A_WIDTH(28), .B_WIDTH(25), .LOW_WIDTH(12), .P_WIDTH(52)) u_mul_shared (
-    .clk(gclk_run),
+    .clk(gclk_data),
     .a(shared_a),
     .b(shared_b),
     .addend(shared_addend),
@@ -259,9 +298,9 @@
   logic [23:0] phi;
 
   proj_cordic #(.WIDTH(28), .ANGLE_WIDTH(24), .ROTATE(1'b0)) u_cordic_azimuth (
-    .clk(gclk_run),
+    .clk(gclk_data),
     .load(azimuth_load),
-    .step(azimuth_step),
+    .step(operand_azimuth_step),
     .x_start(azimuth_x_start),
     .y_start(azimuth_y_start),
     .angle_start('0),
@@ -286,9 +325,9 @@
   assign incidence_angle_start = z_negative_held ? HALF_PI : '0;
 
   proj_cordic #(.WIDTH(28), .ANGLE_WIDTH(25), .ROTATE(1'b0)) u_cordic_incidence (
-    .clk(gclk_run),
+    .clk(gclk_data),
     .load(incidence_load),
-    .step(incidence_step),
+    .step(operand_incidence_step),
     .x_start(incidence_x_start),
     .y_start(incidence_y_start),
     .angle_start(incidence_angle_start),
@@ -315,32 +354,32 @@
   logic [23:0] theta_square;
   logic [23:0] theta_square_held;
 
-  assign lens_a = ({28{at[5]}} & {4'd0, theta})
-                | ({28{at[0]}} & {cfg.k9, 4'd0})
-                | ({28{at[1] | at[3] | at[4] | at[6]}} & horner);
-
-  assign lens_b = ({25{at[5]}} & {1'b0, theta})
-                | ({25{at[0] | at[3] | at[6]}} & {1'b0, theta_square})
-                | ({25{at[1]}} & {1'b0, theta_square_held})
-                | ({25{at[4]}} & {1'b0, theta_scale});
+  assign lens_a = ({28{operand_at[5]}} & {4'd0, theta})
+                | ({28{operand_at[0]}} & {cfg.k9, 4'd0})
+                | ({28{operand_at[1] | operand_at[3] | operand_at[4] | operand_at[6]}} & horner);
+
+  assign lens_b = ({25{operand_at[5]}} & {1'b0, theta})
+                | ({25{operand_at[0] | operand_at[3] | operand_at[6]}} & {1'b0, theta_square})
+                | ({25{operand_at[1]}} & {1'b0, theta_square_held})
+                | ({25{operand_at[4]}} & {1'b0, theta_scale});
 
   // K << 24 plus half an LSB of the 20-bit shift
-  assign lens_addend = ({52{at[1]}} & {{4{cfg.k7[23]}}, cfg.k7, 24'h080000})
-                     | ({52{at[4]}} & {{4{cfg.k5[23]}}, cfg.k5, 24'h080000})
-                     | ({52{at[7]}} & {{4{cfg.k3[23]}}, cfg.k3, 24'h080000})
-                     | ({52{at[2]}} & {{4{cfg.k1[23]}}, cfg.k1, 24'h080000})
-                     | ({52{at[5]}} & 52'sd33554432)
-                     | ({52{at[6]}} & 52'sd8388608);
+  assign lens_addend = ({52{operand_at[1]}} & {{4{cfg.k7[23]}}, cfg.k7, 24'h080000})
+                     | ({52{operand_at[4]}} & {{4{cfg.k5[23]}}, cfg.k5, 24'h080000})
+                     | ({52{operand_at[7]}} & {{4{cfg.k3[23]}}, cfg.k3, 24'h080000})
+                     | ({52{operand_at[2]}} & {{4{cfg.k1[23]}}, cfg.k1, 24'h080000})
+                     | ({52{operand_at[5]}} & 52'sd33554432)
+                     | ({52{operand_at[6]}} & 52'sd8388608);
 
   proj_mul #(.A_WIDTH(28), .B_WIDTH(25), .LOW_WIDTH(12), .P_WIDTH(52)) u_mul_lens (
-    .clk(gclk_run),
+    .clk(gclk_data),
     .a(lens_a),
     .b(lens_b),
     .addend(lens_addend),
     .product(lens_product)
   );
 
-  always_ff @(posedge gclk_run)
+  always_ff @(posedge gclk_data)
     horner <= horner_saturate(lens_product);
 
   always_ff @(posedge gclk_phase7)
@@ -354,9 +393,9 @@
   logic [25:0] source_y;
 
   proj_cordic #(.WIDTH(26), .ANGLE_WIDTH(24), .ROTATE(1'b1)) u_cordic_source (
-    .clk(gclk_run),
+    .clk(gclk_data),
     .load(source_load),
-    .step(source_step),
+    .step(operand_source_step),
     .x_start(lens_product[51:26]),
     .y_start('0),
     .angle_start(node_phi[5]),
