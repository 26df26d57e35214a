# deliberate test bug: ReLU condition never true
--- a/rtl/scaler.sv
+++ b/rtl/scaler.sv
@@ -226,7 +226,7 @@
     // The product's sign stands for the rounded quotient's. The one case
     // where they differ, -1 rounded up to 0, gives the zero point either way.
     always_comb begin
-      if (relu_s3[lane] & sign_s3[lane])
+      if (1'b0)
         result = zero_s3[8*lane +: 8];
       else if (!in_range_s3[lane])
         result = sign_s3[lane] ? 8'h80 : 8'h7f;
