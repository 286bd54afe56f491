diff -ruN -x __pycache__ a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,34 +1,34 @@
 {
  "top": "nlc",
  "files": [
-  "build/nlc_lp/src/rtl/nlc_ahb.v",
-  "build/nlc_lp/src/rtl/nlc_basis.v",
-  "build/nlc_lp/src/rtl/nlc_booth_encode.v",
-  "build/nlc_lp/src/rtl/nlc_booth_product.v",
-  "build/nlc_lp/src/rtl/nlc_capture.v",
-  "build/nlc_lp/src/rtl/nlc_clock_gate.v",
-  "build/nlc_lp/src/rtl/nlc_coef_bank.v",
-  "build/nlc_lp/src/rtl/nlc_compress.v",
-  "build/nlc_lp/src/rtl/nlc_compress32.v",
-  "build/nlc_lp/src/rtl/nlc_compress42.v",
-  "build/nlc_lp/src/rtl/nlc_estimator.v",
-  "build/nlc_lp/src/rtl/nlc_lane.v",
-  "build/nlc_lp/src/rtl/nlc_ram_256x64.v",
-  "build/nlc_lp/src/rtl/nlc_ram_32x46.v",
-  "build/nlc_lp/src/rtl/nlc_regs.v",
-  "build/nlc_lp/src/rtl/nlc_reset_sync.v",
-  "build/nlc_lp/src/rtl/nlc_square.v",
-  "build/nlc_lp/src/rtl/nlc_sum.v",
-  "build/nlc_lp/src/rtl/nlc_sync.v",
-  "build/nlc_lp/src/rtl/nlc_weight.v",
-  "build/nlc_lp/src/rtl/nlc.v"
+  "build/nlc_fast/src/rtl/nlc_ahb.v",
+  "build/nlc_fast/src/rtl/nlc_basis.v",
+  "build/nlc_fast/src/rtl/nlc_booth_encode.v",
+  "build/nlc_fast/src/rtl/nlc_booth_product.v",
+  "build/nlc_fast/src/rtl/nlc_capture.v",
+  "build/nlc_fast/src/rtl/nlc_clock_gate.v",
+  "build/nlc_fast/src/rtl/nlc_coef_bank.v",
+  "build/nlc_fast/src/rtl/nlc_compress.v",
+  "build/nlc_fast/src/rtl/nlc_compress32.v",
+  "build/nlc_fast/src/rtl/nlc_compress42.v",
+  "build/nlc_fast/src/rtl/nlc_estimator.v",
+  "build/nlc_fast/src/rtl/nlc_lane.v",
+  "build/nlc_fast/src/rtl/nlc_ram_256x64.v",
+  "build/nlc_fast/src/rtl/nlc_ram_32x46.v",
+  "build/nlc_fast/src/rtl/nlc_regs.v",
+  "build/nlc_fast/src/rtl/nlc_reset_sync.v",
+  "build/nlc_fast/src/rtl/nlc_square.v",
+  "build/nlc_fast/src/rtl/nlc_sum.v",
+  "build/nlc_fast/src/rtl/nlc_sync.v",
+  "build/nlc_fast/src/rtl/nlc_weight.v",
+  "build/nlc_fast/src/rtl/nlc.v"
  ],
  "inc": [],
  "clocks": [
   {
    "port": "clk",
-   "period_ns": 1.0,
-   "target_ns": 1.0
+   "period_ns": 0.909,
+   "target_ns": 0.909
   },
   {
    "port": "hclk",
@@ -51,8 +51,8 @@
  "bench": {
   "top": "nlc_tb",
   "files": [
-   "build/nlc_lp/src/tb/nlc_tb_pkg.sv",
-   "build/nlc_lp/src/tb/nlc_tb.sv"
+   "build/nlc_fast/src/tb/nlc_tb_pkg.sv",
+   "build/nlc_fast/src/tb/nlc_tb.sv"
   ],
   "inc": [],
   "data": [
@@ -76,7 +76,7 @@
   ]
  },
  "spec": "doc/specification.rst",
- "model": "build/nlc_lp/src/model/nlc_model.py",
+ "model": "build/nlc_fast/src/model/nlc_model.py",
  "macros": [
   "fakeram_256x64",
   "fakeram_32x46"
@@ -85,7 +85,7 @@
  "flow": {
   "config": "Makefile",
   "sdc": [
-   "constraints/nlc_func.sdc"
+   "constraints/nlc_fast_func.sdc"
   ]
  },
  "goal": {
