# deliberate test bug: relu from the active table where the shadow is taken
--- a/rtl/scaler.sv
+++ b/rtl/scaler.sv
@@ -111,7 +111,7 @@
     assign shadow_entry = shadow_table[29*channel +: 29];
     assign entry        = shadow_take ? shadow_entry : active_entry;
 
-    assign relu_next[lane] = shadow_take ? shadow_relu[channel] : active_relu[channel];
+    assign relu_next[lane] = active_relu[channel];
 
     assign scale_next[16*lane +: 16] = entry[28:13];
     assign shift_next[5*lane +: 5]   = entry[12:8];
