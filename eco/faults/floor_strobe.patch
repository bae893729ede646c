deliberate test bug: VAR_FLOOR bits 15:8 follow strobe 0 instead of strobe 1

--- a/build/eco/src/rtl/feq_regs.v
+++ b/build/eco/src/rtl/feq_regs.v
@@ -236,7 +236,7 @@
     end else if (var_floor_write) begin
       if (s_axi_wstrb[0])
         var_floor[7:0] <= s_axi_wdata[7:0];
-      if (s_axi_wstrb[1])
+      if (s_axi_wstrb[0])
         var_floor[15:8] <= s_axi_wdata[15:8];
       if (s_axi_wstrb[2])
         var_floor[17:16] <= s_axi_wdata[17:16];
