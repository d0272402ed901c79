--- a/tb/ermine_ref.sv
+++ b/tb/ermine_ref.sv
@@ -60,8 +60,15 @@
     return (sum < 0) ? 0 : sum;
   endfunction
 
+  // Revision B limits each gathered magnitude before the merge
+  localparam int MAGNITUDE_LIMIT = 48;
+
+  function automatic int limited(int magnitude_value);
+    return (magnitude_value > MAGNITUDE_LIMIT) ? MAGNITUDE_LIMIT : magnitude_value;
+  endfunction
+
   function automatic int merge(int mag_a, int mag_b, int prior_a, int prior_b);
-    return boxplus(boxplus(mag_a, mag_b), boxplus(prior_a, prior_b));
+    return boxplus(boxplus(limited(mag_a), limited(mag_b)), boxplus(prior_a, prior_b));
   endfunction
 
   function automatic logic [7:0] quantize(int merged, int scale);
