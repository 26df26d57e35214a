# deliberate test bug: bit 14 stored instead of bit 13
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -180,7 +180,7 @@
       if (!ring_rst_n)
         relu <= 1'b0;
       else
-        relu <= flit_data[13];
+        relu <= flit_data[14];
     end
 
     assign working_table[29*channel +: 29] = {scale, offset};
