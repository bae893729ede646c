deliberate test bug: VAR_FLOOR reads 0 with OKAY

--- a/build/eco/src/rtl/feq_regs.v
+++ b/build/eco/src/rtl/feq_regs.v
@@ -288,7 +288,6 @@
         INDEX_INIT_SCALE: read_word[17:0] = init_scale;
         INDEX_CMD: read_word[1:0] = {flush_busy, sweep_busy};
         INDEX_STATUS: read_word = status;
-        INDEX_VAR_FLOOR: read_word[17:0] = var_floor;
         default: read_word = 32'd0;
       endcase
     end
