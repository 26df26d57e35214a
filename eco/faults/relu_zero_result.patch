# deliberate test bug: zero point replaced by 0
--- a/rtl/scaler.sv
+++ b/rtl/scaler.sv
@@ -227,7 +227,7 @@
     // where they differ, -1 rounded up to 0, gives the zero point either way.
     always_comb begin
       if (relu_s3[lane] & sign_s3[lane])
-        result = zero_s3[8*lane +: 8];
+        result = 8'h00;
       else if (!in_range_s3[lane])
         result = sign_s3[lane] ? 8'h80 : 8'h7f;
       else if (sum > 11'sd127)
