# deliberate test bug: bit 13 not read back
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -123,7 +123,7 @@
         served_status = STATUS_DONE;
       if (read_request) begin
         served_status = STATUS_DONE;
-        served_data   = flit_field ? {2'd0, working_relu[flit_channel], read_entry[12:0]} : read_entry[28:13];
+        served_data   = flit_field ? {3'd0, read_entry[12:0]} : read_entry[28:13];
       end
     end
   end
