--- a/rtl/mxu_top.sv
+++ b/rtl/mxu_top.sv
@@ -287,6 +287,7 @@
 
     logic         shadow_pending;
     logic [231:0] shadow_table;
+    logic [7:0]   shadow_relu;
     logic         shadow_take;
     logic         scaled_valid;
     logic [31:0]  scaled_value;
@@ -305,6 +306,7 @@
         .in_side        (scale_side),
         .shadow_pending (shadow_pending),
         .shadow_table   (shadow_table),
+        .shadow_relu    (shadow_relu),
         .shadow_take    (shadow_take),
         .out_valid      (scaled_valid),
         .out_value      (scaled_value),
@@ -358,6 +360,7 @@
         .rst_n          (sync_rst_n),
         .shadow_pending (shadow_pending),
         .shadow_table   (shadow_table),
+        .shadow_relu    (shadow_relu),
         .shadow_take    (shadow_take)
     );
 
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -15,6 +15,7 @@
   input  logic         rst_n,
   output logic         shadow_pending,
   output logic [231:0] shadow_table,
+  output logic [7:0]   shadow_relu,
   input  logic         shadow_take
 );
 
@@ -46,6 +47,7 @@
   logic [28:0]  read_entry;
   logic [31:0]  served_flit;
   logic [231:0] working_table;
+  logic [7:0]   working_relu;
   logic         held;
   logic         req;
   logic         returning;
@@ -55,6 +57,7 @@
   logic [23:0]  commit_flit;
   logic         commit_loaded;
   logic [231:0] source_table;
+  logic [7:0]   source_relu;
   logic         ack_ring;
   logic         clk_commit;
   logic         clk_source;
@@ -120,7 +123,7 @@
         served_status = STATUS_DONE;
       if (read_request) begin
         served_status = STATUS_DONE;
-        served_data   = flit_field ? {3'd0, read_entry[12:0]} : read_entry[28:13];
+        served_data   = flit_field ? {2'd0, working_relu[flit_channel], read_entry[12:0]} : read_entry[28:13];
       end
     end
   end
@@ -139,6 +142,7 @@
     logic        clk_offset;
     logic [15:0] scale;
     logic [12:0] offset;
+    logic        relu;
 
     assign scale_enable  = (write_accept & (flit_channel == 3'(channel)) & !flit_field) | !ring_rst_n;
     assign offset_enable = (write_accept & (flit_channel == 3'(channel)) & flit_field) | !ring_rst_n;
@@ -164,7 +168,7 @@
         scale <= flit_data;
     end
 
-    // Bits 15:13 of a shift and zero point write are dropped here
+    // Bits 15:14 of a shift and zero point write are dropped here
     always_ff @(posedge clk_offset) begin
       if (!ring_rst_n)
         offset <= RESET_ENTRY[12:0];
@@ -172,7 +176,15 @@
         offset <= flit_data[12:0];
     end
 
+    always_ff @(posedge clk_offset) begin
+      if (!ring_rst_n)
+        relu <= 1'b0;
+      else
+        relu <= flit_data[13];
+    end
+
     assign working_table[29*channel +: 29] = {scale, offset};
+    assign working_relu[channel]           = relu;
   end
 
   // ---------------------------------------------------------------------------
@@ -237,6 +249,7 @@
 
   always_ff @(posedge clk_source) begin
     source_table <= working_table;
+    source_relu  <= working_relu;
   end
 
   mxu_sync u_sync_ack (
@@ -329,10 +342,13 @@
   );
 
   always_ff @(posedge clk_shadow) begin
-    if (!rst_n)
+    if (!rst_n) begin
       shadow_table <= RESET_TABLE;
-    else
+      shadow_relu  <= '0;
+    end else begin
       shadow_table <= source_table;
+      shadow_relu  <= source_relu;
+    end
   end
 
 endmodule
--- a/rtl/scaler.sv
+++ b/rtl/scaler.sv
@@ -16,6 +16,7 @@
   input  logic [SIDE_BITS-1:0] in_side,
   input  logic                 shadow_pending,
   input  logic [231:0]         shadow_table,
+  input  logic [7:0]           shadow_relu,
   output logic                 shadow_take,
   output logic                 out_valid,
   output logic [31:0]          out_value,
@@ -26,6 +27,7 @@
   localparam logic [231:0] RESET_TABLE = {8{29'h0000_2000}};
 
   logic [231:0]          active_table;
+  logic [7:0]            active_relu;
   logic                  table_enable;
   logic                  clk_table;
 
@@ -35,9 +37,11 @@
   logic [19:0]           shift_s1;
   logic [31:0]           zero_s1;
   logic [SIDE_BITS-1:0]  side_s1;
+  logic [3:0]            relu_s1;
   logic [63:0]           scale_next;
   logic [19:0]           shift_next;
   logic [31:0]           zero_next;
+  logic [3:0]            relu_next;
   logic                  clk_s1;
 
   logic                  valid_s2;
@@ -45,6 +49,7 @@
   logic [19:0]           shift_s2;
   logic [31:0]           zero_s2;
   logic [SIDE_BITS-1:0]  side_s2;
+  logic [3:0]            relu_s2;
   logic [191:0]          product_next;
   logic                  clk_s2;
 
@@ -55,6 +60,7 @@
   logic [3:0]            round_s3;
   logic [31:0]           zero_s3;
   logic [SIDE_BITS-1:0]  side_s3;
+  logic [3:0]            relu_s3;
   logic [39:0]           quotient_next;
   logic [3:0]            sign_next;
   logic [3:0]            in_range_next;
@@ -81,10 +87,13 @@
   );
 
   always_ff @(posedge clk_table) begin
-    if (!rst_n)
+    if (!rst_n) begin
       active_table <= RESET_TABLE;
-    else
+      active_relu  <= '0;
+    end else begin
       active_table <= shadow_table;
+      active_relu  <= shadow_relu;
+    end
   end
 
   // ---------------------------------------------------------------------------
@@ -102,6 +111,8 @@
     assign shadow_entry = shadow_table[29*channel +: 29];
     assign entry        = shadow_take ? shadow_entry : active_entry;
 
+    assign relu_next[lane] = shadow_take ? shadow_relu[channel] : active_relu[channel];
+
     assign scale_next[16*lane +: 16] = entry[28:13];
     assign shift_next[5*lane +: 5]   = entry[12:8];
     assign zero_next[8*lane +: 8]    = entry[7:0];
@@ -120,6 +131,7 @@
     shift_s1 <= shift_next;
     zero_s1  <= zero_next;
     side_s1  <= in_side;
+    relu_s1  <= relu_next;
   end
 
   // ---------------------------------------------------------------------------
@@ -148,6 +160,7 @@
     shift_s2   <= shift_s1;
     zero_s2    <= zero_s1;
     side_s2    <= side_s1;
+    relu_s2    <= relu_s1;
   end
 
   // ---------------------------------------------------------------------------
@@ -195,6 +208,7 @@
     round_s3    <= round_next;
     zero_s3     <= zero_s2;
     side_s3     <= side_s2;
+    relu_s3     <= relu_s2;
   end
 
   // ---------------------------------------------------------------------------
@@ -209,8 +223,12 @@
     assign quotient = quotient_s3[10*lane +: 10];
     assign sum      = 11'(signed'(quotient)) + 11'(signed'(zero_s3[8*lane +: 8])) + 11'(round_s3[lane]);
 
+    // The product's sign stands for the rounded quotient's. The one case
+    // where they differ, -1 rounded up to 0, gives the zero point either way.
     always_comb begin
-      if (!in_range_s3[lane])
+      if (relu_s3[lane] & sign_s3[lane])
+        result = zero_s3[8*lane +: 8];
+      else if (!in_range_s3[lane])
         result = sign_s3[lane] ? 8'h80 : 8'h7f;
       else if (sum > 11'sd127)
         result = 8'h7f;
