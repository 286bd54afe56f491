diff -ruN -x __pycache__ a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,27 +1,27 @@
 {
  "top": "nlc",
  "files": [
-  "build/nlc_eco1/src/rtl/nlc_ahb.v",
-  "build/nlc_eco1/src/rtl/nlc_basis.v",
-  "build/nlc_eco1/src/rtl/nlc_booth_encode.v",
-  "build/nlc_eco1/src/rtl/nlc_booth_product.v",
-  "build/nlc_eco1/src/rtl/nlc_capture.v",
-  "build/nlc_eco1/src/rtl/nlc_clock_gate.v",
-  "build/nlc_eco1/src/rtl/nlc_coef_bank.v",
-  "build/nlc_eco1/src/rtl/nlc_compress.v",
-  "build/nlc_eco1/src/rtl/nlc_compress32.v",
-  "build/nlc_eco1/src/rtl/nlc_compress42.v",
-  "build/nlc_eco1/src/rtl/nlc_estimator.v",
-  "build/nlc_eco1/src/rtl/nlc_lane.v",
-  "build/nlc_eco1/src/rtl/nlc_ram_256x64.v",
-  "build/nlc_eco1/src/rtl/nlc_ram_32x46.v",
-  "build/nlc_eco1/src/rtl/nlc_regs.v",
-  "build/nlc_eco1/src/rtl/nlc_reset_sync.v",
-  "build/nlc_eco1/src/rtl/nlc_square.v",
-  "build/nlc_eco1/src/rtl/nlc_sum.v",
-  "build/nlc_eco1/src/rtl/nlc_sync.v",
-  "build/nlc_eco1/src/rtl/nlc_weight.v",
-  "build/nlc_eco1/src/rtl/nlc.v"
+  "build/nlc_lp/src/rtl/nlc_ahb.v",
+  "build/nlc_lp/src/rtl/nlc_basis.v",
+  "build/nlc_lp/src/rtl/nlc_booth_encode.v",
+  "build/nlc_lp/src/rtl/nlc_booth_product.v",
+  "build/nlc_lp/src/rtl/nlc_capture.v",
+  "build/nlc_lp/src/rtl/nlc_clock_gate.v",
+  "build/nlc_lp/src/rtl/nlc_coef_bank.v",
+  "build/nlc_lp/src/rtl/nlc_compress.v",
+  "build/nlc_lp/src/rtl/nlc_compress32.v",
+  "build/nlc_lp/src/rtl/nlc_compress42.v",
+  "build/nlc_lp/src/rtl/nlc_estimator.v",
+  "build/nlc_lp/src/rtl/nlc_lane.v",
+  "build/nlc_lp/src/rtl/nlc_ram_256x64.v",
+  "build/nlc_lp/src/rtl/nlc_ram_32x46.v",
+  "build/nlc_lp/src/rtl/nlc_regs.v",
+  "build/nlc_lp/src/rtl/nlc_reset_sync.v",
+  "build/nlc_lp/src/rtl/nlc_square.v",
+  "build/nlc_lp/src/rtl/nlc_sum.v",
+  "build/nlc_lp/src/rtl/nlc_sync.v",
+  "build/nlc_lp/src/rtl/nlc_weight.v",
+  "build/nlc_lp/src/rtl/nlc.v"
  ],
  "inc": [],
  "clocks": [
@@ -51,8 +51,8 @@
  "bench": {
   "top": "nlc_tb",
   "files": [
-   "build/nlc_eco1/src/tb/nlc_tb_pkg.sv",
-   "build/nlc_eco1/src/tb/nlc_tb.sv"
+   "build/nlc_lp/src/tb/nlc_tb_pkg.sv",
+   "build/nlc_lp/src/tb/nlc_tb.sv"
   ],
   "inc": [],
   "data": [
@@ -76,7 +76,7 @@
   ]
  },
  "spec": "doc/specification.rst",
- "model": "build/nlc_eco1/src/model/nlc_model.py",
+ "model": "build/nlc_lp/src/model/nlc_model.py",
  "macros": [
   "fakeram_256x64",
   "fakeram_32x46"
diff -ruN -x __pycache__ a/rtl/nlc.v b/rtl/nlc.v
--- a/rtl/nlc.v
+++ b/rtl/nlc.v
@@ -325,6 +325,7 @@
       ) u_lane (
         .clk          (clk),
         .reset        (reset),
+        .scan_en      (scan_en),
         .sample_in    (samples[12*i +: 12]),
         .dither_in    (dithers[i]),
         .result_out   (result[14*i +: 14]),
diff -ruN -x __pycache__ a/rtl/nlc_capture.v b/rtl/nlc_capture.v
--- a/rtl/nlc_capture.v
+++ b/rtl/nlc_capture.v
@@ -174,12 +174,13 @@
       wire ram_enable = ram_write | estimator_capture_read | (bus_issue & (bus_capture_lane == i));
 
       nlc_ram_256x64 u_ram (
-        .clk        (clk),
-        .enable     (ram_enable),
-        .write      (ram_write),
-        .address    (ram_address),
-        .write_data ({10'd0, field, staged}),
-        .read_data  (capture_read_data[64*i +: 64])
+        .clk         (clk),
+        .test_enable (scan_en),
+        .enable      (ram_enable),
+        .write       (ram_write),
+        .address     (ram_address),
+        .write_data  ({10'd0, field, staged}),
+        .read_data   (capture_read_data[64*i +: 64])
       );
     end
   endgenerate
diff -ruN -x __pycache__ a/rtl/nlc_coef_bank.v b/rtl/nlc_coef_bank.v
--- a/rtl/nlc_coef_bank.v
+++ b/rtl/nlc_coef_bank.v
@@ -80,12 +80,13 @@
   assign ram_write_data = estimator_bank_enable ? estimator_bank_write_data : bus_bank_write_data;
 
   nlc_ram_256x64 u_bank (
-    .clk        (clk),
-    .enable     (ram_enable),
-    .write      (ram_write),
-    .address    (ram_address),
-    .write_data (ram_write_data),
-    .read_data  (ram_read_data)
+    .clk         (clk),
+    .test_enable (scan_en),
+    .enable      (ram_enable),
+    .write       (ram_write),
+    .address     (ram_address),
+    .write_data  (ram_write_data),
+    .read_data   (ram_read_data)
   );
 
   // read data is valid only in the cycle after its read
diff -ruN -x __pycache__ a/rtl/nlc_lane.v b/rtl/nlc_lane.v
--- a/rtl/nlc_lane.v
+++ b/rtl/nlc_lane.v
@@ -4,6 +4,7 @@
 ) (
   input  wire        clk,
   input  wire        reset,
+  input  wire        scan_en,
 
   input  wire [11:0] sample_in,
   input  wire        dither_in,
@@ -59,6 +60,7 @@
   ) u_weight (
     .clk          (clk),
     .reset        (reset),
+    .scan_en      (scan_en),
     .terms        (terms),
     .shadow_write (shadow_write),
     .shadow_lane  (shadow_lane),
diff -ruN -x __pycache__ a/rtl/nlc_ram_256x64.v b/rtl/nlc_ram_256x64.v
--- a/rtl/nlc_ram_256x64.v
+++ b/rtl/nlc_ram_256x64.v
@@ -1,5 +1,6 @@
 module nlc_ram_256x64 (
   input  wire        clk,
+  input  wire        test_enable,
   input  wire        enable,
   input  wire        write,
   input  wire [7:0]  address,
@@ -7,8 +8,19 @@
   output wire [63:0] read_data
 );
 
+  // the macro is clocked only on the edges where it reads or writes, since
+  // its clock pin draws power on every edge whatever the chip enable
+  wire gated_clk;
+
+  nlc_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (gated_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
diff -ruN -x __pycache__ a/rtl/nlc_weight.v b/rtl/nlc_weight.v
--- a/rtl/nlc_weight.v
+++ b/rtl/nlc_weight.v
@@ -4,6 +4,7 @@
 ) (
   input  wire                      clk,
   input  wire                      reset,
+  input  wire                      scan_en,
 
   input  wire [16*(3*DEPTH-1)-1:0] terms,
 
@@ -18,10 +19,46 @@
 );
 
   localparam       TERMS   = 3 * DEPTH - 1;
+  localparam       ROWS    = (TERMS > 6) ? 2 : 1;
   localparam [1:0] LANE_ID = LANE[1:0];
 
   wire lane_write = shadow_write & (shadow_lane == LANE_ID);
 
+  // coefficient clocks
+  // the registers below load on every edge that their gate passes, so each
+  // enable holds the reset too, or a reset would leave them unchanged
+  wire [ROWS-1:0] shadow_clock;
+  wire            active_low_clock;
+  wire            active_high_clock;
+
+  genvar r;
+  generate
+    for (r = 0; r < ROWS; r = r + 1) begin : row
+      localparam [0:0] SELECT = r;
+
+      nlc_clock_gate u_shadow_gate (
+        .clk         (clk),
+        .enable      (reset | (lane_write & (shadow_row == SELECT))),
+        .test_enable (scan_en),
+        .gated_clk   (shadow_clock[r])
+      );
+    end
+  endgenerate
+
+  nlc_clock_gate u_active_low_gate (
+    .clk         (clk),
+    .enable      (reset | swap),
+    .test_enable (scan_en),
+    .gated_clk   (active_low_clock)
+  );
+
+  nlc_clock_gate u_active_high_gate (
+    .clk         (clk),
+    .enable      (reset | swap),
+    .test_enable (scan_en),
+    .gated_clk   (active_high_clock)
+  );
+
   genvar k;
   generate
     for (k = 0; k < TERMS; k = k + 1) begin : coefficient
@@ -29,8 +66,6 @@
       localparam       FIELD = (k >= 6) ? k - 6 : k;
       localparam [0:0] ROW   = (k >= 6);
 
-      wire load = lane_write & (shadow_row == ROW);
-
       wire [4:0] one;
       wire [4:0] two;
       wire [4:0] neg;
@@ -46,10 +81,10 @@
 
       reg [14:0] shadow;
 
-      always @(posedge clk) begin
+      always @(posedge shadow_clock[ROW]) begin
         if (reset)
           shadow <= 15'd0;
-        else if (load)
+        else
           shadow <= {neg, two, one};
       end
 
@@ -57,17 +92,17 @@
       (* keep *) reg [14:0] active_low;
       (* keep *) reg [14:0] active_high;
 
-      always @(posedge clk) begin
+      always @(posedge active_low_clock) begin
         if (reset)
           active_low <= 15'd0;
-        else if (swap)
+        else
           active_low <= shadow;
       end
 
-      always @(posedge clk) begin
+      always @(posedge active_high_clock) begin
         if (reset)
           active_high <= 15'd0;
-        else if (swap)
+        else
           active_high <= shadow;
       end
 
