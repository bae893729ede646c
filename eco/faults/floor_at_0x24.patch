deliberate test bug: VAR_FLOOR is decoded at 0x0024 instead of 0x0028

--- a/build/eco/src/rtl/feq_regs.v
+++ b/build/eco/src/rtl/feq_regs.v
@@ -59,7 +59,7 @@
   localparam [3:0] INDEX_INIT_SCALE = 4'd6;
   localparam [3:0] INDEX_CMD = 4'd7;
   localparam [3:0] INDEX_STATUS = 4'd8;
-  localparam [3:0] INDEX_VAR_FLOOR = 4'd10;
+  localparam [3:0] INDEX_VAR_FLOOR = 4'd9;
 
   localparam [1:0] RESP_OKAY = 2'b00;
   localparam [1:0] RESP_SLVERR = 2'b10;
