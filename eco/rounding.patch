--- a/rtl/lane/lane_datapath.sv
+++ b/rtl/lane/lane_datapath.sv
@@ -176,7 +176,7 @@
     .sum_q  (derotation_q)
   );
 
-  // The rounding change replaces the truncation z = zr[16:1], so zr keeps its guard and round bits
+  // derotated product down to the round bit
   always_ff @(posedge clk) begin
     if (rst) begin
       zr_i <= '0;
@@ -187,8 +187,21 @@
     end
   end
 
-  assign z_i = zr_i[16:1];
-  assign z_q = zr_q[16:1];
+  // Round half up and saturate to 16 bits. Overflow is decided from zr itself rather than from
+  // the rounded sum, so the select does not wait for the increment's carry. zr[18:1] = -32769
+  // with the round bit set rounds to -32768, which the negative clamp gives anyway.
+  function automatic logic [15:0] round_saturate(input logic [18:0] product);
+    if (~product[18] & (product[17] | product[16] | (&product[15:0]))) begin
+      return 16'h7fff;
+    end
+    if (product[18] & ~(product[17] & product[16])) begin
+      return 16'h8000;
+    end
+    return product[16:1] + {15'd0, product[0]};
+  endfunction
+
+  assign z_i = round_saturate(zr_i);
+  assign z_q = round_saturate(zr_q);
 
   // averaging and correlation
   lane_correlator #(
