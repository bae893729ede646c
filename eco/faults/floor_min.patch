deliberate test bug: the floor comparison picks the smaller of floor and variance

--- a/build/eco/src/rtl/feq_floor_select.v
+++ b/build/eco/src/rtl/feq_floor_select.v
@@ -4,6 +4,6 @@
   output [17:0] selected
 );
 
-  assign selected = (floor > variance) ? floor : variance;
+  assign selected = (floor < variance) ? floor : variance;
 
 endmodule
