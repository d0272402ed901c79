--- a/tb/ermine_ref.sv
+++ b/tb/ermine_ref.sv
@@ -38,6 +38,18 @@
 
   localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
 
+  // Entry k of a round forms its weight between cycles swap + 2 + k and
+  // swap + 9 + k, the cycle that ends with its bank write
+  localparam int FORM_FIRST = 2;
+  localparam int FORM_LAST = 9;
+
+  // Cycles within which an event happens, and whether it surely happens
+  typedef struct {
+    longint first;
+    longint last;
+    bit certain;
+  } span_t;
+
   // Arithmetic
 
   function automatic int log_correction(int index);
@@ -71,10 +83,21 @@
     return boxplus(boxplus(limited(mag_a), limited(mag_b)), boxplus(prior_a, prior_b));
   endfunction
 
+  // Revision C rounds halves up and saturates at 255
+  localparam int WEIGHT_MAX = 255;
+
+  function automatic int rounded_weight(int merged, int scale);
+    return ((merged << scale) + 4) >> 3;
+  endfunction
+
+  function automatic bit saturates(int merged, int scale);
+    return rounded_weight(merged, scale) > WEIGHT_MAX;
+  endfunction
+
   function automatic logic [7:0] quantize(int merged, int scale);
-    int scaled;
-    scaled = (merged << scale) >> 3;
-    return scaled[7:0];
+    int rounded;
+    rounded = rounded_weight(merged, scale);
+    return saturates(merged, scale) ? 8'(WEIGHT_MAX) : rounded[7:0];
   endfunction
 
   function automatic int magnitude(logic [7:0] llr);
@@ -181,6 +204,10 @@
 
     longint reset_cycle;
 
+    // Saturation flags: the entries that set each one, and its last clear
+    span_t saturations[LANES][$];
+    span_t flag_clear[LANES];
+
     function new();
       for (int lane = 0; lane < LANES; lane++) begin
         for (int entry = 0; entry < ENTRIES; entry++) begin
@@ -194,6 +221,7 @@
       end
       reset_cycle = -NEVER;
       held = null;
+      for (int lane = 0; lane < LANES; lane++) flag_clear[lane] = '{-NEVER, -NEVER, 1'b1};
       clear_core(0);
       clear_holding();
     endfunction
@@ -269,6 +297,8 @@
       for (int k = 0; k < ENTRIES; k++) begin
         if (!map_known[lane][k]) begin
           for (int w = 0; w < ROUND_WORDS; w++) bank_known[lane][round.bank_slot * ROUND_WORDS + w] = '0;
+          saturations[lane].push_back('{round.swap_cycle + FORM_FIRST, round.swap_cycle + FORM_LAST + ENTRIES - 1,
+                                        1'b0});
           return;
         end
       end
@@ -283,6 +313,9 @@
           position = 8 * int'(entry[34:32]);
           bank_word[lane][word][position +: 8] = weight_a;
           bank_known[lane][word][position +: 8] = ~(weight_a ^ weight_b);
+          if (saturates(merged, scale_a) || saturates(merged, scale_b))
+            saturations[lane].push_back('{round.swap_cycle + FORM_FIRST + k, round.swap_cycle + FORM_LAST + k,
+                                          saturates(merged, scale_a) && saturates(merged, scale_b)});
         end
       end
     endfunction
@@ -513,6 +546,34 @@
       return 0;
     endfunction
 
+    // A W1C write to SATURATION, served somewhere in its transfer. Entries
+    // that surely saturated before it no longer matter.
+    function void saturation_clear(logic [31:0] mask, longint first, longint last);
+      span_t kept[$];
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (mask[lane]) begin
+          flag_clear[lane] = '{first, last, 1'b1};
+          kept.delete();
+          foreach (saturations[lane][i]) if (saturations[lane][i].last >= first) kept.push_back(saturations[lane][i]);
+          saturations[lane] = kept;
+        end
+      end
+    endfunction
+
+    // Flag of a lane as a read served within these cycles sees it: 1, 0, or 2
+    // for either. An entry that saturates in the cycle of the clear keeps the
+    // flag set.
+    function int flag_expected(int lane, longint first, longint last);
+      bit may;
+      may = 0;
+      foreach (saturations[lane][i]) begin
+        if (saturations[lane][i].certain && saturations[lane][i].first >= flag_clear[lane].last &&
+            saturations[lane][i].last < first) return 1;
+        if (saturations[lane][i].first <= last && saturations[lane][i].last >= flag_clear[lane].first) may = 1;
+      end
+      return may ? 2 : 0;
+    endfunction
+
     // Core reset: every round not yet done is lost, and its slot with it
     function void core_reset(longint now);
       foreach (pending[i]) forget_slot(pending[i].bank_slot);
@@ -523,6 +584,10 @@
       clear_core(now);
       clear_holding();
       reset_cycle = now;
+      for (int lane = 0; lane < LANES; lane++) begin
+        saturations[lane].delete();
+        flag_clear[lane] = '{now, now + RESET_CYCLES, 1'b1};
+      end
     endfunction
 
     function void apb_reset();
--- a/tb/ermine_swc_tb.sv
+++ b/tb/ermine_swc_tb.sv
@@ -1844,20 +1844,34 @@
                                       23'($urandom));
   endfunction
 
-  // SATURATION reads 0 in revisions A and B, whatever is written to it
+  // SATURATION against the model over the cycles that the transfer spans
   task automatic read_saturation(output logic [31:0] flags);
     apb_result_t result;
+    int expected;
     apb_read(ADDR_SATURATION, result);
     expect_okay(result, "SATURATION read");
     flags = result.data;
-    if (!result.error && !result.aborted && result.data !== 32'h0)
-      fail($sformatf("SATURATION %h, expected 0", result.data));
+    if (result.error || result.aborted) return;
+    if (result.data[31:LANES] !== '0) fail($sformatf("SATURATION unused bits set: %h", result.data));
+    for (int lane = 0; lane < LANES; lane++) begin
+      expected = model.flag_expected(lane, result.start_cycle, result.end_cycle);
+      if (expected != 2 && result.data[lane] !== expected[0])
+        fail($sformatf("SATURATION flag %0d is %b, expected %0d", lane, result.data[lane], expected));
+    end
   endtask
 
   task automatic write_saturation(input logic [31:0] value);
     apb_result_t result;
     apb_write(ADDR_SATURATION, value, result);
     expect_okay(result, "SATURATION write");
+    if (!result.error && !result.aborted) model.saturation_clear(value, result.start_cycle, result.end_cycle);
+  endtask
+
+  // A read at a point where the bench knows every flag
+  task automatic expect_saturation(input logic [31:0] expected, input string what);
+    logic [31:0] flags;
+    read_saturation(flags);
+    if (flags !== expected) fail($sformatf("SATURATION %h %s, expected %h", flags, what, expected));
   endtask
 
   function automatic void clear_triggers();
@@ -1916,32 +1930,36 @@
     // Every scale
     for (int scale = 0; scale < 8; scale++) arithmetic_round(scale, 1'b1, '0);
     $display("merged values 0 to %0d at every scale", merged_top);
-    write_saturation('1);
     read_saturation(flags);
+    if (flags[0] !== 1'b1 || flags[LANES-1:3] !== '0) fail($sformatf("SATURATION %h after the sweep rounds", flags));
+    write_saturation('1);
+    expect_saturation('0, "after clearing every flag");
 
     // L of 16 in lane 3 and 15 in lane 4 at scale 7
     trigger_magnitude[3] = 22;
     trigger_magnitude[4] = 21;
     arithmetic_round(7, 1'b0, '0);
+    expect_saturation(32'h8, "with lane 3 at L = 16");
     write_saturation('0);
-    read_saturation(flags);
+    expect_saturation(32'h8, "after writing 0");
     write_saturation(~32'((1 << LANES) - 1));
-    read_saturation(flags);
+    expect_saturation(32'h8, "after writing the bits above the lanes");
     write_saturation(32'h10);
-    read_saturation(flags);
+    expect_saturation(32'h8, "after clearing lane 4");
     write_saturation(32'h8);
-    read_saturation(flags);
+    expect_saturation('0, "after clearing lane 3");
 
     // L of 31 in lane 6 and 32 in lane 7 at scale 6, then each reset alone
     clear_triggers();
     trigger_magnitude[6] = 37;
     trigger_magnitude[7] = 38;
     arithmetic_round(6, 1'b0, '0);
+    expect_saturation(32'h80, "with lane 7 at L = 32");
     pulse_reset(1'b0, 1'b1);
-    read_saturation(flags);
+    expect_saturation(32'h80, "after presetn");
     pulse_reset(1'b1, 1'b0);
     repeat (10) @(negedge pclk);
-    read_saturation(flags);
+    expect_saturation('0, "after rst_n");
     start_collection();
 
     // Lane 5 at L = 42 in entry 0 and the last lane in every entry, with both
@@ -1951,14 +1969,15 @@
     trigger_magnitude[LANES - 1] = 48;
     arithmetic_round(7, 1'b0, 32'h20 | 32'(1) << (LANES - 1));
     write_saturation(32'h20 | 32'(1) << (LANES - 1));
-    read_saturation(flags);
+    expect_saturation('0, "after the round and a clear");
 
     // Every trigger lane at the largest magnitude, then all cleared at once
     for (int lane = 3; lane < LANES; lane++) trigger_magnitude[lane] = 63;
     arithmetic_round(7, 1'b0, '0);
+    expect_saturation(32'((1 << LANES) - 1) & ~32'h7, "with every trigger lane at scale 7");
     arithmetic_round(6, 1'b0, '0);
     write_saturation('1);
-    read_saturation(flags);
+    expect_saturation('0, "after clearing every flag");
 
     traffic_percent = 0;
     set_enable(1'b0);
