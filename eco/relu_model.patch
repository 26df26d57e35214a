--- a/model/mxu_model.sv
+++ b/model/mxu_model.sv
@@ -56,7 +56,7 @@
   // Scaler
   // ==========================================================================
 
-  function automatic logic [7:0] scale_value(int value, channel_t entry);
+  function automatic logic [7:0] scale_value(int value, channel_t entry, bit relu = 1'b0);
     longint product;
     longint quotient;
     longint remainder;
@@ -79,6 +79,8 @@
       result = 127;
     if (result < -128)
       result = -128;
+    if (relu && quotient < 0)
+      result = longint'($signed(entry.zero_point));
     return result[7:0];
   endfunction
 
@@ -116,6 +118,24 @@
     if (scale_value(28, entry) != 8'd127)         errors++;
     if (scale_value(-228, entry) != 8'h80)        errors++;
     if (scale_value(-229, entry) != 8'h80)        errors++;
+
+    // ReLU: q of -1 rounded up to 0 is not negative
+    entry = '{scale: 16'd1, shift: 5'd1, zero_point: 8'd5};
+    if (scale_value(-1, entry, 1'b1) != 8'd5)     errors++;
+    if (scale_value(-2, entry, 1'b1) != 8'd5)     errors++;
+    if (scale_value(-3, entry, 1'b1) != 8'd5)     errors++;
+    if (scale_value(-3, entry, 1'b0) != 8'd3)     errors++;
+    if (scale_value(3, entry, 1'b1) != 8'd7)      errors++;
+
+    entry = '{scale: 16'd1, shift: 5'd2, zero_point: 8'h80};
+    if (scale_value(-2, entry, 1'b1) != 8'h80)    errors++;
+    if (scale_value(-3, entry, 1'b1) != 8'h80)    errors++;
+    if (scale_value(-7, entry, 1'b0) != 8'h80)    errors++;
+    if (scale_value(1000, entry, 1'b1) != 8'h7a)  errors++;
+
+    entry = '{scale: 16'd65535, shift: 5'd0, zero_point: 8'd127};
+    if (scale_value(-1, entry, 1'b1) != 8'd127)   errors++;
+    if (scale_value(-1, entry, 1'b0) != 8'h80)    errors++;
     return errors;
   endfunction
 
@@ -123,18 +143,24 @@
   // Channel tables
   // ==========================================================================
 
+  // relu sits beside the entries, so that the bench's channel_t patterns of
+  // release 1.1 still name every member.
   class channel_table;
     channel_t entry[8];
+    bit       relu[8];
 
     function new();
-      foreach (entry[channel])
+      foreach (entry[channel]) begin
         entry[channel] = '{scale: 16'd1, shift: 5'd0, zero_point: 8'd0};
+        relu[channel] = 1'b0;
+      end
     endfunction
 
     function channel_table copy();
       channel_table duplicate;
       duplicate = new();
       duplicate.entry = entry;
+      duplicate.relu = relu;
       return duplicate;
     endfunction
   endclass
@@ -414,7 +440,8 @@
       if (!expect_read.present[index])
         return 8'h00;
       return scale_value(expect_read.value[index],
-                         version[table_version].entry[expect_read.channel[index]]);
+                         version[table_version].entry[expect_read.channel[index]],
+                         version[table_version].relu[expect_read.channel[index]]);
     endfunction
 
     // Versions a readout may use, from the lowest one in force at its send
@@ -443,6 +470,7 @@
       if (!field)
         working.entry[channel].scale = data;
       else begin
+        working.relu[channel] = data[13];
         working.entry[channel].shift = data[12:8];
         working.entry[channel].zero_point = data[7:0];
       end
@@ -451,7 +479,7 @@
     function logic [15:0] ring_read(int channel, bit field);
       if (!field)
         return working.entry[channel].scale;
-      return {3'b000, working.entry[channel].shift, working.entry[channel].zero_point};
+      return {2'b00, working.relu[channel], working.entry[channel].shift, working.entry[channel].zero_point};
     endfunction
 
     // A commit flit was sampled by the node with no commit held. The table is
