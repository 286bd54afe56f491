diff -ruN -x __pycache__ a/design.json b/design.json
--- a/design.json	2026-12-21 03:41:55.614035360 +0000
+++ b/design.json	2026-12-21 03:53:35.418464983 +0000
@@ -1,27 +1,27 @@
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
+  "build/nlc_spare_eco1/src/rtl/nlc_ahb.v",
+  "build/nlc_spare_eco1/src/rtl/nlc_basis.v",
+  "build/nlc_spare_eco1/src/rtl/nlc_booth_encode.v",
+  "build/nlc_spare_eco1/src/rtl/nlc_booth_product.v",
+  "build/nlc_spare_eco1/src/rtl/nlc_capture.v",
+  "build/nlc_spare_eco1/src/rtl/nlc_clock_gate.v",
+  "build/nlc_spare_eco1/src/rtl/nlc_coef_bank.v",
+  "build/nlc_spare_eco1/src/rtl/nlc_compress.v",
+  "build/nlc_spare_eco1/src/rtl/nlc_compress32.v",
+  "build/nlc_spare_eco1/src/rtl/nlc_compress42.v",
+  "build/nlc_spare_eco1/src/rtl/nlc_estimator.v",
+  "build/nlc_spare_eco1/src/rtl/nlc_lane.v",
+  "build/nlc_spare_eco1/src/rtl/nlc_ram_256x64.v",
+  "build/nlc_spare_eco1/src/rtl/nlc_ram_32x46.v",
+  "build/nlc_spare_eco1/src/rtl/nlc_regs.v",
+  "build/nlc_spare_eco1/src/rtl/nlc_reset_sync.v",
+  "build/nlc_spare_eco1/src/rtl/nlc_square.v",
+  "build/nlc_spare_eco1/src/rtl/nlc_sum.v",
+  "build/nlc_spare_eco1/src/rtl/nlc_sync.v",
+  "build/nlc_spare_eco1/src/rtl/nlc_weight.v",
+  "build/nlc_spare_eco1/src/rtl/nlc.v"
  ],
  "inc": [],
  "clocks": [
@@ -51,8 +51,8 @@
  "bench": {
   "top": "nlc_tb",
   "files": [
-   "build/nlc_lp/src/tb/nlc_tb_pkg.sv",
-   "build/nlc_lp/src/tb/nlc_tb.sv"
+   "build/nlc_spare_eco1/src/tb/nlc_tb_pkg.sv",
+   "build/nlc_spare_eco1/src/tb/nlc_tb.sv"
   ],
   "inc": [],
   "data": [
@@ -67,7 +67,7 @@
    "+test=bus_reset",
    "+test=bus",
    "+test=profile_race",
-   "+test=calibration",
+   "+test=calibration +then=shift_zero",
    "+test=estimator",
    "+test=vectors",
    "+test=bus_reset +seed=2",
@@ -76,7 +76,7 @@
   ]
  },
  "spec": "doc/specification.rst",
- "model": "build/nlc_lp/src/model/nlc_model.py",
+ "model": "build/nlc_spare_eco1/src/model/nlc_model.py",
  "macros": [
   "fakeram_256x64",
   "fakeram_32x46"
diff -ruN -x __pycache__ a/model/nlc_model.py b/model/nlc_model.py
--- a/model/nlc_model.py	2026-12-21 03:41:55.607312983 +0000
+++ b/model/nlc_model.py	2026-12-21 03:42:08.651287228 +0000
@@ -286,11 +286,11 @@
 
 
 def coefficient_step(coefficients, accumulators, shift):
-    """New coefficients and remaining accumulators."""
-    if not 0 <= shift <= MAXIMUM_SHIFT:
+    """New coefficients and remaining accumulators. No step is taken at shift 0 (release 1.4.1)."""
+    if not 1 <= shift <= MAXIMUM_SHIFT:
         raise ValueError("shift out of range")
     accumulators = np.asarray(accumulators, dtype=np.int64)
-    step = accumulators if shift == 0 else rnd(accumulators, shift)
+    step = rnd(accumulators, shift)
     coefficients = sat(np.asarray(coefficients, dtype=np.int64) - step, COEFFICIENT_BITS)
     return coefficients, accumulators - (step << shift)
 
@@ -306,17 +306,34 @@
         self.previous_profile = None
         self.sums = None
         self.means = None
+        self.steps = 0
+        self.stepped = False
+        self.skipped = False
+
+    def skip(self):
+        """A block with adapt set that is not stepped, as EST_STATUS shows it."""
+        self.stepped = False
+        self.skipped = True
 
     def dither_gains(self, dither, results):
         return dither_gains(dither, results, self.depth)
 
     def step(self, dither, results, coefficients, shift, profile=0):
-        """One block: returns the new coefficients [4][K] and keeps the accumulators."""
+        """One valid block: returns the new coefficients [4][K] and keeps the accumulators.
+
+        A block that ends at shift 0 is skipped (release 1.4.1): the coefficients come back
+        unchanged, and the accumulators and the profile of the last step are kept."""
         dither = np.asarray(dither).reshape(CAPTURE_CYCLES, LANES)
         results = np.asarray(results).reshape(CAPTURE_CYCLES, LANES)
         coefficients = np.asarray(coefficients, dtype=np.int64).reshape(LANES, self.terms)
         check_range(coefficients, COEFFICIENT_BITS, "coefficient")
         check_range(results, RESULT_BITS, "result")
+        if not 0 <= shift <= MAXIMUM_SHIFT:
+            raise ValueError("shift out of range")
+        if shift == 0:
+            self.skip()
+            return coefficients.copy()
+
         if profile != self.previous_profile:
             self.accumulators = np.zeros((LANES, self.terms), dtype=np.int64)
 
@@ -325,4 +342,7 @@
         accumulators = accumulate(self.accumulators, products)
         updated, self.accumulators = coefficient_step(coefficients, accumulators, shift)
         self.previous_profile = profile
+        self.steps = min(self.steps + 1, 0xFFFF)
+        self.stepped = True
+        self.skipped = False
         return updated
diff -ruN -x __pycache__ a/model/test_estimator.py b/model/test_estimator.py
--- a/model/test_estimator.py	2026-12-21 03:41:55.601821709 +0000
+++ b/model/test_estimator.py	2026-12-21 03:42:18.924323639 +0000
@@ -49,7 +49,7 @@
         row = []
         for k in range(3 * depth - 1):
             value = accumulators[lane][k]
-            step = value if shift == 0 else (value + (1 << (shift - 1))) >> shift
+            step = (value + (1 << (shift - 1))) >> shift
             row.append(max(-512, min(511, int(coefficients[lane][k]) - step)))
             accumulators[lane][k] = value - step * (1 << shift)
         updated.append(row)
@@ -126,7 +126,7 @@
             count = nlc_model.term_count(depth)
             random = np.random.default_rng(depth)
             start = random.integers(-(1 << 40), 1 << 40, size=(4, count))
-            for shift in (0, 1, 20, 33, 45):
+            for shift in (1, 20, 33, 45):
                 self.check_against_reference(depth, 10 * depth + shift, start, shift)
 
     def test_saturation_at_every_addition(self):
@@ -143,10 +143,10 @@
         self.assertEqual(coefficients.tolist(), [-6, 5, -5, -1])
         self.assertEqual(remainder.tolist(), [-512, -512, 511, -1])
 
-    def test_step_with_shift_zero_empties_accumulator(self):
-        coefficients, remainder = nlc_model.coefficient_step([10, -10], [7, -700], 0)
-        self.assertEqual(coefficients.tolist(), [3, 511])
-        self.assertEqual(remainder.tolist(), [0, 0])
+    def test_step_with_shift_one_keeps_rounding_remainder(self):
+        coefficients, remainder = nlc_model.coefficient_step([10, -10, 0], [7, -700, -1], 1)
+        self.assertEqual(coefficients.tolist(), [6, 340, 0])
+        self.assertEqual(remainder.tolist(), [-1, 0, -1])
 
     def test_saturated_coefficient_still_takes_step_from_accumulator(self):
         coefficients, remainder = nlc_model.coefficient_step([511, -512], [-3 << 20, 3 << 20], 20)
@@ -154,8 +154,71 @@
         self.assertEqual(remainder.tolist(), [0, 0])
 
     def test_shift_out_of_range_is_rejected(self):
+        for shift in (-1, 0, 46):
+            with self.assertRaises(ValueError):
+                nlc_model.coefficient_step([0], [0], shift)
         with self.assertRaises(ValueError):
-            nlc_model.coefficient_step([0], [0], 46)
+            nlc_model.Estimator(2).step(np.zeros((512, 4), dtype=int), np.zeros((512, 4), dtype=int),
+                                        np.zeros((4, 5), dtype=int), 46)
+
+
+class ShiftZeroTest(unittest.TestCase):
+    """Release 1.4.1 skips a valid block that ends at shift 0, as it skips an invalid one."""
+
+    def blocks(self, seed, count):
+        random = np.random.default_rng(seed)
+        return [(random.integers(0, 2, size=(512, 4)), random.integers(-8192, 8192, size=(512, 4)))
+                for _ in range(count)]
+
+    def test_block_at_shift_zero_changes_nothing(self):
+        for depth in (1, 2, 3):
+            count = nlc_model.term_count(depth)
+            first, refused, other = self.blocks(70 + depth, 3)
+            coefficients = np.random.default_rng(depth).integers(-100, 100, size=(4, count))
+
+            estimator = nlc_model.Estimator(depth)
+            estimator.step(*first, coefficients, 45, profile=3)
+            accumulators = estimator.accumulators.copy()
+            sums = estimator.sums.copy()
+            self.assertTrue(np.any(accumulators != 0))
+
+            updated = estimator.step(*refused, coefficients, 0, profile=3)
+            np.testing.assert_array_equal(updated, coefficients)
+            np.testing.assert_array_equal(estimator.accumulators, accumulators)
+            np.testing.assert_array_equal(estimator.sums, sums)
+            self.assertEqual((estimator.steps, estimator.stepped, estimator.skipped), (1, False, True))
+            self.assertEqual(estimator.previous_profile, 3)
+
+            # a refused block of another profile clears nothing either
+            estimator.step(*other, coefficients, 0, profile=4)
+            np.testing.assert_array_equal(estimator.accumulators, accumulators)
+            self.assertEqual(estimator.previous_profile, 3)
+
+    def test_next_step_matches_estimator_that_never_saw_the_refused_block(self):
+        for depth in (1, 2, 3):
+            count = nlc_model.term_count(depth)
+            first, refused, other, last = self.blocks(80 + depth, 4)
+            coefficients = np.zeros((4, count), dtype=int)
+            zero_results = np.zeros((512, 4), dtype=int)
+
+            refusing = nlc_model.Estimator(depth)
+            clean = nlc_model.Estimator(depth)
+            for estimator in (refusing, clean):
+                estimator.step(*first, coefficients, 45, profile=6)
+            refusing.step(*refused, coefficients, 0, profile=6)
+            refusing.step(*other, coefficients, 0, profile=7)
+            updated = refusing.step(last[0], zero_results, coefficients, 1, profile=6)
+            expected = clean.step(last[0], zero_results, coefficients, 1, profile=6)
+            np.testing.assert_array_equal(updated, expected)
+            np.testing.assert_array_equal(refusing.accumulators, clean.accumulators)
+            self.assertEqual((refusing.steps, refusing.stepped, refusing.skipped), (2, True, False))
+
+            # the refused block would have moved the step had it been accumulated
+            seen = nlc_model.Estimator(depth)
+            seen.step(*first, coefficients, 45, profile=6)
+            seen.step(*refused, coefficients, 45, profile=6)
+            moved = seen.step(last[0], zero_results, coefficients, 1, profile=6)
+            self.assertTrue(np.any(moved != updated))
 
 
 class LinearConverterTest(unittest.TestCase):
diff -ruN -x __pycache__ a/rtl/nlc_estimator.v b/rtl/nlc_estimator.v
--- a/rtl/nlc_estimator.v	2026-12-21 03:41:55.615154143 +0000
+++ b/rtl/nlc_estimator.v	2026-12-21 03:41:57.582663031 +0000
@@ -112,8 +112,11 @@
   );
 
   // start and status
-  wire start = (state == IDLE) & capture_done & capture_valid & adapt;
-  wire skip  = (state == IDLE) & capture_done & ~capture_valid & adapt;
+  // a block that ends while the shift reads 0 is skipped like an invalid one,
+  // because a step at shift 0 would apply the whole accumulator (release 1.4.1)
+  wire steppable = capture_valid & (shift != 6'd0);
+  wire start = (state == IDLE) & capture_done & steppable & adapt;
+  wire skip  = (state == IDLE) & capture_done & ~steppable & adapt;
 
   always @(posedge gated_clock) begin
     if (reset) begin
diff -ruN -x __pycache__ a/tb/nlc_tb.sv b/tb/nlc_tb.sv
--- a/tb/nlc_tb.sv	2026-12-21 03:41:55.609380476 +0000
+++ b/tb/nlc_tb.sv	2026-12-21 04:46:20.731233058 +0000
@@ -19,6 +19,7 @@
   localparam int SOURCE_VECTORS = 4;
   localparam int SOURCE_LARGE = 5;
   localparam int SOURCE_QUIET = 6;
+  localparam int SOURCE_ZERO = 7;
 
   // coefficient styles
   localparam int STYLE_SMALL = 1;
@@ -96,6 +97,7 @@
   real hclk_phase = 0.0;
   int seed = 1;
   string test = "workload";
+  string then_test = "";
   int depth = 2;
   int terms = 5;
   int profiles = 64;
@@ -105,6 +107,7 @@
   longint failures = 0;
   string first_failure = "";
   bit finished = 1'b0;
+  bit started = 1'b0;
 
   // random numbers, one stream for the samples and one for the sequence
   longint unsigned data_state = 64'h1;
@@ -218,6 +221,7 @@
   int record_start = 0;
   bit record_done = 1'b0;
   bit record_step = 1'b0;
+  bit record_refused = 1'b0;
   int record_profile = -1;
   int capture_x [512][4];
   bit capture_s [512][4];
@@ -227,6 +231,8 @@
   longint step_value [4][8];
   bit step_ready = 1'b0;
   int step_profile = -1;
+  longint refused_accumulator [4][8];
+  int refused_profile = -1;
 
   // model vectors: lane cycles, then a captured block for the estimator
   logic [159:0] lane_vector [336];
@@ -450,6 +456,9 @@
       SOURCE_QUIET: begin
         value = int'(data_random(512)) - 256;
       end
+      SOURCE_ZERO: begin
+        value = 0;
+      end
       default: begin
         value = int'(data_random(4096)) - 2048;
       end
@@ -485,6 +494,7 @@
     record_done = 1'b0;
     record_start = start;
     record_step = step;
+    record_refused = 1'b0;
     record_profile = profile;
   endtask
 
@@ -528,9 +538,11 @@
     model_last_valid = model_capture_valid;
     model_last_profile = model_capture_profile;
     model_events |= model_capture_reasons;
-    record_step = model_adapt && model_capture_valid;
+    // release 1.4.1 skips a valid block that ends at shift 0, as it skips an invalid one
+    record_step = model_adapt && model_capture_valid && model_shift != 0;
+    record_refused = model_adapt && model_capture_valid && model_shift == 0;
     if (model_adapt) begin
-      if (model_capture_valid) begin
+      if (record_step) begin
         model_estimator_busy = 1'b1;
         model_estimator_start = cycle;
         model_step_profile = model_capture_profile;
@@ -801,6 +813,8 @@
       record_done = 1'b1;
       if (record_step)
         estimator_reference(record_profile);
+      else if (record_refused)
+        refused_reference(record_profile);
     end
   endtask
 
@@ -839,7 +853,8 @@
     return capture_y[j / 4][j % 4];
   endfunction
 
-  task automatic estimator_reference(int profile);
+  // pass 1 and pass 2 of the recorded block into the accumulators
+  task automatic accumulate_record(int profile);
     longint total [4][3];
     longint mean [4][3];
     int cleaned [2048];
@@ -883,19 +898,44 @@
         for (int m = 1; m < depth; m++)
           accumulator[lane][2 * depth + m - 1] = sat(accumulator[lane][2 * depth + m - 1] + error[0] * cube_term[m], 46);
       end
+    accumulator_profile = profile;
+  endtask
+
+  task automatic estimator_reference(int profile);
+    accumulate_record(profile);
+    if (model_shift == 0)
+      fail("estimator reference asked for a step at shift 0, which release 1.4.1 never takes");
     for (int lane = 0; lane < 4; lane++)
       for (int k = 0; k < terms; k++) begin
-        if (model_shift == 0)
-          step_value[lane][k] = accumulator[lane][k];
-        else
-          step_value[lane][k] = rnd(accumulator[lane][k], model_shift);
+        step_value[lane][k] = rnd(accumulator[lane][k], model_shift);
         accumulator[lane][k] = accumulator[lane][k] - (step_value[lane][k] <<< model_shift);
       end
-    accumulator_profile = profile;
     step_profile = profile;
     step_ready = 1'b1;
   endtask
 
+  // what the accumulators would hold had a refused block been replayed; the reference keeps its own. A
+  // refused block of another profile would have cleared them, which the next step shows by itself
+  task automatic refused_reference(int profile);
+    longint kept [4][8];
+    longint kept_total [4][3];
+    longint kept_mean [4][3];
+    int kept_profile;
+    if (profile != accumulator_profile)
+      return;
+    kept = accumulator;
+    kept_total = model_total;
+    kept_mean = model_mean;
+    kept_profile = accumulator_profile;
+    accumulate_record(profile);
+    refused_accumulator = accumulator;
+    refused_profile = profile;
+    accumulator = kept;
+    model_total = kept_total;
+    model_mean = kept_mean;
+    accumulator_profile = kept_profile;
+  endtask
+
   // the step as it must land in the bank
   task automatic apply_step(int profile);
     int row;
@@ -1323,6 +1363,8 @@
     model_step_profile = -1;
     model_adapt = 1'b0;
     model_bypass = 1'b0;
+    model_shift = 0;
+    refused_profile = -1;
     model_steps = 0;
     model_stepped = 1'b0;
     model_skipped = 1'b0;
@@ -1414,6 +1456,7 @@
     profiles = (depth == 3) ? 32 : 64;
     $display("DEPTH %0d, %0d terms a lane, hclk phase %0.3f ns, seed %0d", depth, terms, hclk_phase, seed);
     do_check_reset_registers("reset");
+    started = 1'b1;
   endtask
 
   // bank rows
@@ -2238,8 +2281,19 @@
       "estimator": test_estimator();
       "vectors": test_vectors();
       "reset_values": test_reset_values();
+      "shift_zero": test_shift_zero();
       default: abort({"unknown test ", test});
     endcase
+
+    // the sign-off takes at most twelve runs, so shift_zero can follow another test in the same run
+    case (then_test)
+      "": ;
+      "shift_zero": begin
+        $display("then %s", then_test);
+        test_shift_zero();
+      end
+      default: abort({"unknown test to follow ", then_test});
+    endcase
   endtask
 
   // background transfers of the workload; none touches the active or pending profile
@@ -3235,8 +3289,9 @@
     finish_step(1'b1);
     expect_read(ADDR_CAPTURE, 32'h17, 32'h1, "CAPTURE still armed after the first step");
 
-    // profile 14 swaps in at capture cycle 512, after the last sample of the block
-    write_shift(0);
+    // profile 14 swaps in at capture cycle 512, after the last sample of the block. Release 1.4.1 takes no
+    // step at shift 0, so the step that drives the coefficients to their limits runs at shift 1
+    write_shift(1);
     request_strobe();
     check(model_capturing && model_capture_profile == 13, "second capture started with the swap of the step");
     expect_read(ADDR_CAPTURE, 32'h3, 32'h2, "CAPTURE running after the second arm");
@@ -3598,6 +3653,169 @@
     check_reads_after_reset(1, "rst_n and hresetn");
   endtask
 
+  // shift 0 (release 1.4.1)
+
+  // a valid block that ended at shift 0 with adapt set: skipped, no step and no reload, rows and status kept
+  task automatic check_refused_block(int profile, string what);
+    logic [31:0] data;
+    logic [31:0] expected;
+    int rows;
+    rows = profile_rows(depth);
+    check(model_last_valid && !model_stepped && model_skipped && !model_estimator_busy,
+          $sformatf("%s: the reference does not see a valid block skipped", what));
+
+    // a block that the design steps keeps its estimator busy for a replay that the bench does not
+    // follow, so nothing after it can be judged and the run stops
+    reg_read(ADDR_EST_STATUS, data);
+    expected = est_status(model_steps, 1'b0, 1'b1);
+    checks++;
+    if ((data & 32'h0003_FFFF) !== expected)
+      abort($sformatf("EST_STATUS after %s reads %h, expected %h (skipped, %0d steps)", what, data & 32'h0003_FFFF,
+                      expected, model_steps));
+
+    expected = {18'h0, 6'(profile), 3'b000, 5'b11000};
+    expect_read(ADDR_CAPTURE, 32'h0000_3F1F, expected, $sformatf("CAPTURE after %s (valid, estimator idle)", what));
+    expected = {10'h0, 6'(profile), 4'h0, 4'b0001, 2'b00, 6'(profile)};
+    expect_read(ADDR_PROFILE_STATUS, 32'h003F_0F3F, expected,
+                $sformatf("PROFILE_STATUS after %s (no reload requested)", what));
+    check_events(model_events, $sformatf("EVENTS after %s", what));
+    check_rows(profile * rows, (profile + 1) * rows - 1, $sformatf("profile %0d after %s", profile, what));
+    expect_read(ADDR_EST_STATUS, 32'h0003_FFFF, est_status(model_steps, 1'b0, 1'b1),
+                $sformatf("EST_STATUS %0d cycles after %s", cycle - model_capture_start - 511, what));
+    expect_read(ADDR_CAPTURE, 32'h0000_0004, 32'h0, $sformatf("CAPTURE estimator busy after %s", what));
+  endtask
+
+  // a valid block stepped at the shift set, with the reload of its active profile
+  task automatic run_stepped_block(int profile, string what, output int changed);
+    logic [63:0] earlier_rows [8];
+    int rows;
+    int row;
+    rows = profile_rows(depth);
+    for (int r = 0; r < rows; r++)
+      earlier_rows[r] = bank_model[profile * rows + r];
+    arm_capture();
+    request_strobe();
+    check(model_capturing && model_capture_profile == profile,
+          $sformatf("capture at %s started on profile %0d", what, profile));
+    wait_capture_complete();
+    check(model_last_valid && model_estimator_busy, $sformatf("block at %s valid and stepped by the reference", what));
+    finish_step(1'b1);
+    changed = 0;
+    for (int lane = 0; lane < 4; lane++)
+      for (int k = 0; k < terms; k++) begin
+        row = coefficient_row(depth, profile, lane, k);
+        if (field10(bank_model[row], coefficient_bit(depth, k)) !=
+            field10(earlier_rows[row - profile * rows], coefficient_bit(depth, k)))
+          changed++;
+      end
+    $display("step at %s: %0d of %0d coefficients of profile %0d changed", what, changed, 4 * terms, profile);
+  endtask
+
+  // blocks at shift 0 before and after a step at 45, then a step at 1 on a block of zero results, which
+  // shows the accumulators that the step at 45 left, and the start of a step at shifts 2 to 32. After
+  // another test the run starts with a compute reset
+  task automatic test_shift_zero();
+    int rows;
+    int changed;
+    int differing;
+    int row;
+    int value;
+    int zero_results;
+    logic [63:0] earlier_rows [8];
+    source = SOURCE_RANDOM;
+    if (started) begin
+      compute_reset_pulse(20, 0.55);
+      wait_compute_release();
+      check_reset_registers("rst_n");
+    end else begin
+      start_up();
+    end
+    rows = profile_rows(depth);
+    make_profile(11, STYLE_SMALL, 1'b0);
+    make_profile(19, STYLE_MODERATE, 1'b1);
+    expect_read(ADDR_ESTIMATOR, 32'hFFFF_FFFF, 32'h0, "ESTIMATOR shift 0 from reset");
+    write_control(1'b0, 1'b1);
+    swap_profile(11);
+
+    // straight from reset
+    arm_capture();
+    request_strobe();
+    check(model_capturing && model_capture_profile == 11, "capture at shift 0 started on profile 11");
+    wait_capture_complete();
+    check_refused_block(11, "a valid block at shift 0 after reset");
+    check_capture_sample(1);
+
+    write_shift(45);
+    run_stepped_block(11, "shift 45", changed);
+
+    // after a step, on the stepped profile and on another one
+    write_shift(0);
+    arm_capture();
+    request_strobe();
+    check(model_capturing && model_capture_profile == 11, "second capture at shift 0 started on profile 11");
+    wait_capture_complete();
+    check_refused_block(11, "a valid block at shift 0 after a step");
+    check_capture_sample(1);
+    load_profile(19);
+    arm_capture();
+    request_strobe();
+    check(model_capturing && model_capture_profile == 19, "capture at shift 0 started on profile 19");
+    wait_capture_complete();
+    check_refused_block(19, "a valid block at shift 0 on another profile after a step");
+    load_profile(11);
+
+    // samples of zero give results of zero, whose products add nothing, so this step at shift 1 takes the
+    // remainder of the step at 45 alone. Had the block on profile 19 been stepped, it would clear them
+    write_shift(1);
+    source = SOURCE_ZERO;
+    for (int r = 0; r < rows; r++)
+      earlier_rows[r] = bank_model[11 * rows + r];
+    run_stepped_block(11, "shift 1 on zero results", changed);
+    source = SOURCE_RANDOM;
+    zero_results = 0;
+    for (int n = 0; n < 512; n++)
+      for (int lane = 0; lane < 4; lane++)
+        if (capture_y[n][lane] == 0)
+          zero_results++;
+    check(zero_results == 2048, $sformatf("%0d of 2048 results of the last block zero", zero_results));
+    check(changed > 0, "the remainder of the step at 45 moves no coefficient at shift 1");
+
+    // the same step from the accumulators that the refused block would have left must differ
+    check(refused_profile == 11, "no record of the refused block on profile 11");
+    differing = 0;
+    for (int lane = 0; lane < 4; lane++)
+      for (int k = 0; k < terms; k++) begin
+        row = coefficient_row(depth, 11, lane, k);
+        value = int'(sat(longint'(field10(earlier_rows[row - 11 * rows], coefficient_bit(depth, k))) -
+                         rnd(refused_accumulator[lane][k], 1), 10));
+        if (value != field10(bank_model[row], coefficient_bit(depth, k)))
+          differing++;
+      end
+    $display("step at shift 1 after the refused block: %0d of %0d coefficients differ from a step that saw it",
+             differing, 4 * terms);
+    check(differing > 0, "the refused block would leave the step at shift 1 as it is");
+
+    // a step starts at every shift with a single bit set, and a compute reset ends it in its first pass
+    for (int shift = 2; shift <= 32; shift *= 2) begin
+      write_shift(shift);
+      write_control(1'b0, 1'b1);
+      swap_profile(11);
+      arm_capture();
+      request_strobe();
+      wait_capture_complete();
+      check(model_estimator_busy, $sformatf("block at shift %0d stepped by the reference", shift));
+      expect_read(ADDR_EST_STATUS, 32'h0003_FFFF, est_status(model_steps, 1'b0, 1'b0),
+                  $sformatf("EST_STATUS after a valid block at shift %0d (step started)", shift));
+      expect_read(ADDR_CAPTURE, 32'h0000_001F, 32'h0000_001C,
+                  $sformatf("CAPTURE after a valid block at shift %0d (valid, estimator busy)", shift));
+      compute_reset_pulse(20, 0.55);
+      wait_compute_release();
+      check_reset_registers($sformatf("rst_n during the step at shift %0d", shift));
+    end
+    check_rows(11 * rows, 12 * rows - 1, "profile 11 after the steps ended by rst_n");
+    wait_cycles(100);
+  endtask
+
   // watchdog
   initial begin
     #1ms;
@@ -3648,6 +3866,7 @@
       for (int k = 0; k < 8; k++) begin
         accumulator[lane][k] = 0;
         step_value[lane][k] = 0;
+        refused_accumulator[lane][k] = 0;
       end
     end
     for (int t = 0; t < 2; t++) begin
@@ -3661,6 +3880,7 @@
     void'($value$plusargs("hclk_period_ns=%f", hclk_period));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("test=%s", test));
+    void'($value$plusargs("then=%s", then_test));
 
     // hclk edges kept off the clk edges by at least 60 ps, moved by the seed
     case (seed % 7)
