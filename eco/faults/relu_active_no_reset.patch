# deliberate test bug: active relu not reset by rst_n
--- a/rtl/scaler.sv
+++ b/rtl/scaler.sv
@@ -89,7 +89,6 @@
   always_ff @(posedge clk_table) begin
     if (!rst_n) begin
       active_table <= RESET_TABLE;
-      active_relu  <= '0;
     end else begin
       active_table <= shadow_table;
       active_relu  <= shadow_relu;
