--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -41,7 +41,11 @@
   input  logic                busy,
   input  logic                primed,
   input  logic                overrun_event,
-  input  logic                round_event
+  input  logic                round_event,
+
+  // Saturation flags of the lanes
+  input  logic [LANES-1:0]    saturated,
+  output logic [LANES-1:0]    saturation_clear
 );
 
   // Register word offsets from 0x8000
@@ -154,10 +158,11 @@
     end
   end
 
-  // Saturation flags come with a later revision of the quantizer
+  // Saturation flags, cleared by writing 1
   logic [31:0] saturation;
 
-  assign saturation = '0;
+  assign saturation = 32'(saturated);
+  assign saturation_clear = register_write && register_index == REG_SATURATION ? wdata[LANES-1:0] : '0;
 
   // Register read
   logic [31:0] read_value;
--- a/rtl/edge_lane.sv
+++ b/rtl/edge_lane.sv
@@ -36,7 +36,11 @@
   input  logic                   dec_ren,
   input  logic [BANK_ADDR_W-1:0] dec_raddr,
   output logic [WORD_W-1:0]      dec_rdata,
-  output logic                   lane_done
+  output logic                   lane_done,
+
+  // Saturation flag
+  input  logic                   saturation_clear,
+  output logic                   saturated
 );
 
   // Map memory
@@ -202,13 +206,28 @@
   // Quantizer
   logic [WEIGHT_W-1:0] weight;
 
+  logic saturate;
+
   quantizer u_quantizer (
-    .clk    (clk),
-    .merged (merged),
-    .scale  (tag_scale[STAGES-2]),
-    .weight (weight)
+    .clk      (clk),
+    .merged   (merged),
+    .scale    (tag_scale[STAGES-2]),
+    .weight   (weight),
+    .saturate (saturate)
   );
 
+  // Sticky saturation flag. A saturating entry wins over a clear in the same
+  // cycle, so no saturation is lost.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturated <= 1'b0;
+    end else if (saturate && tag_valid[STAGES-2]) begin
+      saturated <= 1'b1;
+    end else if (saturation_clear) begin
+      saturated <= 1'b0;
+    end
+  end
+
   // Packer and bank write port
   logic                   bank_write;
   logic [BANK_ADDR_W-1:0] bank_waddr;
--- a/rtl/ermine_swc.sv
+++ b/rtl/ermine_swc.sv
@@ -197,6 +197,8 @@
   logic [63:0]              map_wdata;
   logic                     map_half;
   logic [LANES*32-1:0]      map_rdata;
+  logic [LANES-1:0]         saturated;
+  logic [LANES-1:0]         saturation_clear;
 
   csr #(
     .LANES (LANES)
@@ -222,7 +224,9 @@
     .busy          (busy),
     .primed        (primed),
     .overrun_event (overrun_event),
-    .round_event   (round_event)
+    .round_event   (round_event),
+    .saturated        (saturated),
+    .saturation_clear (saturation_clear)
   );
 
   // Edge lanes
@@ -250,7 +254,9 @@
       .dec_ren     (dec_ren),
       .dec_raddr   (dec_raddr),
       .dec_rdata   (dec_rdata[lane*64 +: 64]),
-      .lane_done   (lane_done[lane])
+      .lane_done   (lane_done[lane]),
+      .saturation_clear (saturation_clear[lane]),
+      .saturated        (saturated[lane])
     );
   end
 
--- a/rtl/quantizer.sv
+++ b/rtl/quantizer.sv
@@ -1,22 +1,26 @@
-// Weight quantizer, floor(L * 2^s / 8) keeping the low 8 bits
+// Weight quantizer, floor((L * 2^s + 4) / 8) saturated at 255
 module quantizer
   import ermine_pkg::*;
 (
   input  logic                clk,
   input  logic [MAG_W-1:0]    merged,
   input  logic [SCALE_W-1:0]  scale,
-  output logic [WEIGHT_W-1:0] weight
+  output logic [WEIGHT_W-1:0] weight,
+  output logic                saturate
 );
 
-  localparam int PRODUCT_W = WEIGHT_W + 3;
+  localparam int PRODUCT_W = MAG_W + (1 << SCALE_W) - 1;
+  localparam int ROUNDED_W = PRODUCT_W - 2;
 
   logic [PRODUCT_W-1:0] product;
+  logic [ROUNDED_W-1:0] rounded;
 
   assign product = PRODUCT_W'(merged) << scale;
+  assign rounded = ROUNDED_W'((product + PRODUCT_W'(4)) >> 3);
+  assign saturate = rounded > ROUNDED_W'(255);
 
-  // Revision A wraps, so product bits above the weight are never formed
   always_ff @(posedge clk) begin
-    weight <= WEIGHT_W'(product >> 3);
+    weight <= saturate ? '1 : WEIGHT_W'(rounded);
   end
 
 endmodule
