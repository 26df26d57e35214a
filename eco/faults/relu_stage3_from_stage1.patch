# deliberate test bug: stage 3 relu taken from stage 1
--- a/rtl/scaler.sv
+++ b/rtl/scaler.sv
@@ -208,7 +208,7 @@
     round_s3    <= round_next;
     zero_s3     <= zero_s2;
     side_s3     <= side_s2;
-    relu_s3     <= relu_s2;
+    relu_s3     <= relu_s1;
   end
 
   // ---------------------------------------------------------------------------
