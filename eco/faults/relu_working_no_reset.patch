# deliberate test bug: working relu not reset by ring_rst_n
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -178,7 +178,7 @@
 
     always_ff @(posedge clk_offset) begin
       if (!ring_rst_n)
-        relu <= 1'b0;
+        relu <= relu;
       else
         relu <= flit_data[13];
     end
