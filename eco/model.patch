diff -ruN a/model/feq_model.py b/model/feq_model.py
--- a/model/feq_model.py
+++ b/model/feq_model.py
@@ -18,6 +18,7 @@
 REG_INIT_SCALE = 0x0018
 REG_CMD = 0x001C
 REG_STATUS = 0x0020
+REG_VAR_FLOOR = 0x0028
 TABLE_BASE = 0x2000
 TABLE_END = 0x3FFF
 
@@ -28,6 +29,7 @@
     REG_FRAME: 0x00000100,
     REG_INIT_VAR: 0x00000100,
     REG_INIT_SCALE: 0x000009FF,
+    REG_VAR_FLOOR: 0x00000001,
 }
 
 WRITE_MASKS = {
@@ -37,6 +39,7 @@
     REG_FRAME: 0x00000F03,
     REG_INIT_VAR: 0x0003FFFF,
     REG_INIT_SCALE: 0x0003FFFF,
+    REG_VAR_FLOOR: 0x0003FFFF,
 }
 
 OKAY = 0
@@ -131,8 +134,8 @@
     return [llr_from_product(distance_difference(m, j, u) * f, sh) for j in range(m)]
 
 
-def llr_scale(v):
-    z = max(v, 1)
+def llr_scale(v, floor=1):
+    z = max(v, floor, 1)
     n = z.bit_length() - 1
     xs = 17 - n
     f = ((1 << 25) - 1) // (z << xs)
@@ -173,6 +176,7 @@
         self.hdr_symbols = max(1, (frame >> 8) & 0xF)
         self.init_var = regs[REG_INIT_VAR]
         self.init_scale = regs[REG_INIT_SCALE]
+        self.var_floor = regs[REG_VAR_FLOOR]
 
 
 def process_carrier(state, xr, xi, kind, bits, settings):
@@ -195,7 +199,7 @@
         wr, wi = lms_update(wr, wi, er, ei, xr, xi, settings.mu_shift)
     if settings.noise_en:
         v = noise_update(v, er, ei, settings.noise_shift)
-        scale = llr_scale(v)
+        scale = llr_scale(v, settings.var_floor)
     return llrs, (wr, wi, v, scale)
 
 
@@ -595,6 +599,26 @@
     check("unaligned table write", model.axi_write(0x2007, 0xCCCCCCCC, 0xF), OKAY)
     check("unaligned table word", model.core.tables[0][8:16], [12] * 8)
 
+    check("floor above the variance", llr_scale(100, 384), (9 << 8) | 170)
+    check("floor at the variance", llr_scale(384, 384), (9 << 8) | 170)
+    check("floor below the variance", llr_scale(384, 383), (9 << 8) | 170)
+    check("floor 0 keeps max(v, 1)", llr_scale(0, 0), (17 << 8) | 255)
+    check("top floor", llr_scale(5, 262143), 0x080)
+
+    model = Model()
+    check("floor reset value", model.axi_read(REG_VAR_FLOOR), (1, OKAY))
+    check("floor write", model.axi_write(REG_VAR_FLOOR, 0xFFFFFFFF, 0x5), OKAY)
+    check("floor strobed value", model.axi_read(REG_VAR_FLOOR), (0x000300FF, OKAY))
+    check("0x0024 stays unmapped", model.axi_read(0x0024), (0, SLVERR))
+    settings = model.core.settings()
+    state = (4096, 0, 256, 0x9FF)
+    _, kept = process_carrier(state, 1000, 0, "data", 2, Settings({**model.regs, REG_CTRL: 0x3}))
+    check("noise off keeps the scale under a floor", kept[2:], (256, 0x9FF))
+    _, floored = process_carrier(state, 1000, 0, "data", 2, settings)
+    check("floor bounds the scale, not the variance", floored[2:], (16624, 0x0AA))
+    model.axi_write(REG_CMD, 1, 0xF)
+    check("sweep writes INIT_SCALE under a floor", model.core.states[7][3], 0x9FF)
+
     for failure in failures:
         print("FAIL", failure)
     print(f"selftest: {len(failures)} failed")
