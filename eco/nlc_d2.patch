diff -ruN -x __pycache__ a/design.json b/design.json
--- a/design.json	2026-12-21 09:30:52.177714624 +0000
+++ b/design.json	2026-12-21 09:30:52.198630893 +0000
@@ -1,27 +1,27 @@
 {
  "top": "nlc",
  "files": [
-  "build/nlc_spare_eco1/src/rtl/nlc_ahb.v",
-  "build/nlc_spare_eco1/src/rtl/nlc_basis.v",
-  "build/nlc_spare_eco1/src/rtl/nlc_booth_encode.v",
-  "build/nlc_spare_eco1/src/rtl/nlc_booth_product.v",
-  "build/nlc_spare_eco1/src/rtl/nlc_capture.v",
-  "build/nlc_spare_eco1/src/rtl/nlc_clock_gate.v",
-  "build/nlc_spare_eco1/src/rtl/nlc_coef_bank.v",
-  "build/nlc_spare_eco1/src/rtl/nlc_compress.v",
-  "build/nlc_spare_eco1/src/rtl/nlc_compress32.v",
-  "build/nlc_spare_eco1/src/rtl/nlc_compress42.v",
-  "build/nlc_spare_eco1/src/rtl/nlc_estimator.v",
-  "build/nlc_spare_eco1/src/rtl/nlc_lane.v",
-  "build/nlc_spare_eco1/src/rtl/nlc_ram_256x64.v",
-  "build/nlc_spare_eco1/src/rtl/nlc_ram_32x46.v",
-  "build/nlc_spare_eco1/src/rtl/nlc_regs.v",
-  "build/nlc_spare_eco1/src/rtl/nlc_reset_sync.v",
-  "build/nlc_spare_eco1/src/rtl/nlc_square.v",
-  "build/nlc_spare_eco1/src/rtl/nlc_sum.v",
-  "build/nlc_spare_eco1/src/rtl/nlc_sync.v",
-  "build/nlc_spare_eco1/src/rtl/nlc_weight.v",
-  "build/nlc_spare_eco1/src/rtl/nlc.v"
+  "build/nlc_d2/src/rtl/nlc_ahb.v",
+  "build/nlc_d2/src/rtl/nlc_basis.v",
+  "build/nlc_d2/src/rtl/nlc_booth_encode.v",
+  "build/nlc_d2/src/rtl/nlc_booth_product.v",
+  "build/nlc_d2/src/rtl/nlc_capture.v",
+  "build/nlc_d2/src/rtl/nlc_clock_gate.v",
+  "build/nlc_d2/src/rtl/nlc_coef_bank.v",
+  "build/nlc_d2/src/rtl/nlc_compress.v",
+  "build/nlc_d2/src/rtl/nlc_compress32.v",
+  "build/nlc_d2/src/rtl/nlc_compress42.v",
+  "build/nlc_d2/src/rtl/nlc_estimator.v",
+  "build/nlc_d2/src/rtl/nlc_lane.v",
+  "build/nlc_d2/src/rtl/nlc_ram_256x64.v",
+  "build/nlc_d2/src/rtl/nlc_ram_32x46.v",
+  "build/nlc_d2/src/rtl/nlc_regs.v",
+  "build/nlc_d2/src/rtl/nlc_reset_sync.v",
+  "build/nlc_d2/src/rtl/nlc_square.v",
+  "build/nlc_d2/src/rtl/nlc_sum.v",
+  "build/nlc_d2/src/rtl/nlc_sync.v",
+  "build/nlc_d2/src/rtl/nlc_weight.v",
+  "build/nlc_d2/src/rtl/nlc.v"
  ],
  "inc": [],
  "clocks": [
@@ -51,8 +51,8 @@
  "bench": {
   "top": "nlc_tb",
   "files": [
-   "build/nlc_spare_eco1/src/tb/nlc_tb_pkg.sv",
-   "build/nlc_spare_eco1/src/tb/nlc_tb.sv"
+   "build/nlc_d2/src/tb/nlc_tb_pkg.sv",
+   "build/nlc_d2/src/tb/nlc_tb.sv"
   ],
   "inc": [],
   "data": [
@@ -76,7 +76,7 @@
   ]
  },
  "spec": "doc/specification.rst",
- "model": "build/nlc_spare_eco1/src/model/nlc_model.py",
+ "model": "build/nlc_d2/src/model/nlc_model.py",
  "macros": [
   "fakeram_256x64",
   "fakeram_32x46"
diff -ruN -x __pycache__ a/rtl/nlc.v b/rtl/nlc.v
--- a/rtl/nlc.v	2026-12-21 09:30:52.173361732 +0000
+++ b/rtl/nlc.v	2026-12-21 09:30:52.193354973 +0000
@@ -1,5 +1,5 @@
 module nlc #(
-  parameter DEPTH = 3
+  parameter DEPTH = 2
 ) (
   input  wire [11:0] lane0_sample,
   input  wire        lane0_dither,
