--- a/rtl/edge_lane.sv
+++ b/rtl/edge_lane.sv
@@ -159,13 +159,23 @@
   logic [PRIOR_W-1:0] priors;
   logic [MAG_W-1:0]   merged;
 
+  // Gathered magnitudes are limited to 48 (6.0), the highest confidence that
+  // readout calibration is approved for
+  localparam logic [MAG_W-1:0] MAG_LIMIT = MAG_W'(48);
+
+  logic [MAG_W-1:0] limited_a;
+  logic [MAG_W-1:0] limited_b;
+
+  assign limited_a = mag_a > MAG_LIMIT ? MAG_LIMIT : mag_a;
+  assign limited_b = mag_b > MAG_LIMIT ? MAG_LIMIT : mag_b;
+
   boxplus #(
     .A_WIDTH (MAG_W),
     .B_WIDTH (MAG_W)
   ) u_measured (
     .clk    (clk),
-    .a      (mag_a),
-    .b      (mag_b),
+    .a      (limited_a),
+    .b      (limited_b),
     .result (measured)
   );
 
