deliberate test bug: the zero test reads the variance before the floor, so a carrier with v = 0 gets the scale of 1 under any floor

--- a/build/eco/src/rtl/feq_noise.v
+++ b/build/eco/src/rtl/feq_noise.v
@@ -67,7 +67,7 @@
   );
 
   // normalize z = max(v, floor, 1) to 2^17 <= z * 2^xs < 2^18
-  wire [17:0] z = (floored == 18'd0) ? 18'd1 : floored;
+  wire [17:0] z = (s8_variance == 18'd0) ? 18'd1 : floored;
   wire shift_16 = (z[17:2] == 16'd0);
   wire [17:0] z_16 = shift_16 ? {z[1:0], 16'd0} : z;
   wire shift_8 = (z_16[17:10] == 8'd0);
