deliberate test bug: VAR_FLOOR resets to 0, which bounds the scale as 1 does but reads back differently

--- a/build/eco/src/rtl/feq_regs.v
+++ b/build/eco/src/rtl/feq_regs.v
@@ -232,7 +232,7 @@
   // VAR_FLOOR
   always @(posedge cfg_clk or negedge cfg_rst_n) begin
     if (!cfg_rst_n) begin
-      var_floor <= 18'h00001;
+      var_floor <= 18'h00000;
     end else if (var_floor_write) begin
       if (s_axi_wstrb[0])
         var_floor[7:0] <= s_axi_wdata[7:0];
