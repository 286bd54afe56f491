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
diff -ruN -x __pycache__ a/rtl/nlc_estimator.v b/rtl/nlc_estimator.v
--- a/rtl/nlc_estimator.v
+++ b/rtl/nlc_estimator.v
@@ -253,6 +253,7 @@
   wire slot_before_end = (state == PASS1) ? (cycle == PASS1_LAST - 1) : (cycle == PASS2_LAST - 1);
   wire fetch           = passing & slot_before_end & ~index[11];
   wire take_sample     = passing & slot_end & ~index[11];
+  wire shift_window    = passing & slot_end;
 
   assign estimator_capture_read = fetch;
   assign estimator_capture_row  = index[10:3];
@@ -260,7 +261,20 @@
   wire [63:0] lane_word = capture_read_data[64 * index[1:0] +: 64];
   wire [26:0] field     = index[2] ? lane_word[53:27] : lane_word[26:0];
 
-  always @(posedge gated_clock) begin
+  // register clocks of the replay
+  // the registers below load in few cycles of each slot, so each group takes
+  // its clock through a gate of its own, enabled by the union of its loads
+  // and the reset. Their selects stay, so the gates only drop idle edges
+  wire slot_clock;
+
+  nlc_clock_gate u_slot_gate (
+    .clk         (gated_clock),
+    .enable      (reset | shift_window),
+    .test_enable (scan_en),
+    .gated_clk   (slot_clock)
+  );
+
+  always @(posedge slot_clock) begin
     if (reset) begin
       sample_result <= 14'd0;
       sample_sign   <= 1'b0;
@@ -273,7 +287,6 @@
   // dither of the sample m back
   wire       front_work   = passing & (cycle < DEPTH) & (index != 12'd0);
   wire [1:0] front_delay  = cycle[1:0];
-  wire       shift_window = passing & slot_end;
   reg        delayed_sign;
 
   generate
@@ -282,7 +295,7 @@
       wire [DEPTH-1:0] recent_signs = {window_sign, sample_sign};
       integer m;
 
-      always @(posedge gated_clock) begin
+      always @(posedge slot_clock) begin
         if (reset) begin
           window_sign <= {(DEPTH-1){1'b0}};
         end else if (shift_window) begin
@@ -337,8 +350,16 @@
   end
 
   wire [23*RING+22:0] ring_rotated = {ring_tail, ring};
+  wire                ring_clock;
 
-  always @(posedge gated_clock) begin
+  nlc_clock_gate u_ring_gate (
+    .clk         (gated_clock),
+    .enable      (reset | rotate),
+    .test_enable (scan_en),
+    .gated_clk   (ring_clock)
+  );
+
+  always @(posedge ring_clock) begin
     if (reset) begin
       ring <= {(23*RING){1'b0}};
     end else if (rotate) begin
@@ -351,8 +372,16 @@
   // entry DEPTH-1-m. The copy in error serves the updates of sample n-2.
   wire take_error = (state == PASS2) & front_work;
   wire [19*DEPTH+18:0] error_shifted = {error_next, front_sum[18:0]};
+  wire                 front_clock;
 
-  always @(posedge gated_clock) begin
+  nlc_clock_gate u_front_gate (
+    .clk         (gated_clock),
+    .enable      (reset | take_error),
+    .test_enable (scan_en),
+    .gated_clk   (front_clock)
+  );
+
+  always @(posedge front_clock) begin
     if (reset) begin
       error_next <= {(19*DEPTH){1'b0}};
     end else if (take_error) begin
@@ -360,7 +389,7 @@
     end
   end
 
-  always @(posedge gated_clock) begin
+  always @(posedge slot_clock) begin
     if (reset) begin
       error <= {(19*DEPTH){1'b0}};
     end else if ((state == PASS2) & slot_end) begin
@@ -380,8 +409,16 @@
 
   wire take_clean  = (state == PASS2) & (cycle == 4'd1);
   wire take_square = (state == PASS2) & (cycle == PASS2_LAST - 2);
+  wire term_clock;
 
-  always @(posedge gated_clock) begin
+  nlc_clock_gate u_term_gate (
+    .clk         (gated_clock),
+    .enable      (reset | take_clean | take_square),
+    .test_enable (scan_en),
+    .gated_clk   (term_clock)
+  );
+
+  always @(posedge term_clock) begin
     if (reset) begin
       clean_sample <= 12'd0;
     end else if (take_clean) begin
@@ -408,7 +445,7 @@
     end
   end
 
-  always @(posedge gated_clock) begin
+  always @(posedge term_clock) begin
     if (reset) begin
       square_next <= 15'd0;
     end else if (take_square) begin
@@ -419,7 +456,7 @@
   wire [15*DEPTH+14:0] square_shifted = {window_square, square_next};
   wire [16*DEPTH+15:0] cube_shifted   = {window_cube, cube_value};
 
-  always @(posedge gated_clock) begin
+  always @(posedge slot_clock) begin
     if (reset) begin
       window_square <= {(15*DEPTH){1'b0}};
       window_cube   <= {(16*DEPTH){1'b0}};
@@ -591,8 +628,16 @@
   wire        coefficient_low  = coefficient_difference[13] & ~(&coefficient_difference[12:9]);
   wire [9:0]  coefficient_new  = coefficient_high ? 10'h1ff : (coefficient_low ? 10'h200 : coefficient_difference[9:0]);
   wire [9:0]  coefficient_field = coefficient_active ? coefficient_new : row[9:0];
+  wire        row_clock;
 
-  always @(posedge gated_clock) begin
+  nlc_clock_gate u_row_gate (
+    .clk         (gated_clock),
+    .enable      (reset | (state == ROW_LOAD) | (stepping & (cycle == 4'd3))),
+    .test_enable (scan_en),
+    .gated_clk   (row_clock)
+  );
+
+  always @(posedge row_clock) begin
     if (reset) begin
       row <= 64'd0;
     end else if (state == ROW_LOAD) begin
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
 
