--- a/rtl/gdc.sv
+++ b/rtl/gdc.sv
@@ -6,7 +6,9 @@
 module gdc
   import gdc_pkg::*;
 #(
-  parameter int LANES = 2
+  // Release 4.0 builds the four-lane part of the specification: four lanes
+  // interpolate and filter side by side, and ID reads 4 in its low byte.
+  parameter int LANES = 4
 ) (
   input  logic         clk,
   input  logic         rst_n,
