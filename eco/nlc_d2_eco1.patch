diff -ruN -x __pycache__ a/design.json b/design.json
--- a/design.json	2026-12-21 20:19:19.346895505 +0000
+++ b/design.json	2026-12-21 20:19:19.413974266 +0000
@@ -1,27 +1,27 @@
 {
  "top": "nlc",
  "files": [
-  "build/nlc_d2/src/rtl/nlc_ahb.v",
-  "build/nlc_d2/src/rtl/nlc_basis.v",
-  "build/nlc_d2/src/rtl/nlc_booth_encode.v",
-  "build/nlc_d2/src/rtl/nlc_booth_product.v",
-  "build/nlc_d2/src/rtl/nlc_capture.v",
-  "build/nlc_d2/src/rtl/nlc_clock_gate.v",
-  "build/nlc_d2/src/rtl/nlc_coef_bank.v",
-  "build/nlc_d2/src/rtl/nlc_compress.v",
-  "build/nlc_d2/src/rtl/nlc_compress32.v",
-  "build/nlc_d2/src/rtl/nlc_compress42.v",
-  "build/nlc_d2/src/rtl/nlc_estimator.v",
-  "build/nlc_d2/src/rtl/nlc_lane.v",
-  "build/nlc_d2/src/rtl/nlc_ram_256x64.v",
-  "build/nlc_d2/src/rtl/nlc_ram_32x46.v",
-  "build/nlc_d2/src/rtl/nlc_regs.v",
-  "build/nlc_d2/src/rtl/nlc_reset_sync.v",
-  "build/nlc_d2/src/rtl/nlc_square.v",
-  "build/nlc_d2/src/rtl/nlc_sum.v",
-  "build/nlc_d2/src/rtl/nlc_sync.v",
-  "build/nlc_d2/src/rtl/nlc_weight.v",
-  "build/nlc_d2/src/rtl/nlc.v"
+  "build/nlc_d2_eco1/src/rtl/nlc_ahb.v",
+  "build/nlc_d2_eco1/src/rtl/nlc_basis.v",
+  "build/nlc_d2_eco1/src/rtl/nlc_booth_encode.v",
+  "build/nlc_d2_eco1/src/rtl/nlc_booth_product.v",
+  "build/nlc_d2_eco1/src/rtl/nlc_capture.v",
+  "build/nlc_d2_eco1/src/rtl/nlc_clock_gate.v",
+  "build/nlc_d2_eco1/src/rtl/nlc_coef_bank.v",
+  "build/nlc_d2_eco1/src/rtl/nlc_compress.v",
+  "build/nlc_d2_eco1/src/rtl/nlc_compress32.v",
+  "build/nlc_d2_eco1/src/rtl/nlc_compress42.v",
+  "build/nlc_d2_eco1/src/rtl/nlc_estimator.v",
+  "build/nlc_d2_eco1/src/rtl/nlc_lane.v",
+  "build/nlc_d2_eco1/src/rtl/nlc_ram_256x64.v",
+  "build/nlc_d2_eco1/src/rtl/nlc_ram_32x46.v",
+  "build/nlc_d2_eco1/src/rtl/nlc_regs.v",
+  "build/nlc_d2_eco1/src/rtl/nlc_reset_sync.v",
+  "build/nlc_d2_eco1/src/rtl/nlc_square.v",
+  "build/nlc_d2_eco1/src/rtl/nlc_sum.v",
+  "build/nlc_d2_eco1/src/rtl/nlc_sync.v",
+  "build/nlc_d2_eco1/src/rtl/nlc_weight.v",
+  "build/nlc_d2_eco1/src/rtl/nlc.v"
  ],
  "inc": [],
  "clocks": [
@@ -51,8 +51,8 @@
  "bench": {
   "top": "nlc_tb",
   "files": [
-   "build/nlc_d2/src/tb/nlc_tb_pkg.sv",
-   "build/nlc_d2/src/tb/nlc_tb.sv"
+   "build/nlc_d2_eco1/src/tb/nlc_tb_pkg.sv",
+   "build/nlc_d2_eco1/src/tb/nlc_tb.sv"
   ],
   "inc": [],
   "data": [
@@ -76,7 +76,7 @@
   ]
  },
  "spec": "doc/specification.rst",
- "model": "build/nlc_d2/src/model/nlc_model.py",
+ "model": "build/nlc_d2_eco1/src/model/nlc_model.py",
  "macros": [
   "fakeram_256x64",
   "fakeram_32x46"
diff -ruN -x __pycache__ a/model/nlc_model.py b/model/nlc_model.py
--- a/model/nlc_model.py	2026-12-21 20:19:19.356657976 +0000
+++ b/model/nlc_model.py	2026-12-21 20:19:19.422671554 +0000
@@ -125,6 +125,20 @@
     return values
 
 
+def shift_zero_skip_events(raised, cleared=None, start=0):
+    """EVENTS bit 9 in the cycle after each cycle, from the raises [cycles] by valid blocks
+    skipped at shift 0 and the writes of a one to bit 9 taken [cycles] (release 2.0.1)."""
+    raised = np.asarray(raised, dtype=bool)
+    if cleared is None:
+        cleared = np.zeros(len(raised), dtype=bool)
+    value = start
+    values = np.empty(len(raised), dtype=np.int64)
+    for cycle in range(len(raised)):
+        value = value & ~int(cleared[cycle]) & 1 | int(raised[cycle])
+        values[cycle] = value
+    return values
+
+
 # coefficient bank
 
 def lane_rows(depth):
@@ -309,6 +323,12 @@
         self.steps = 0
         self.stepped = False
         self.skipped = False
+        self.shift_zero_skip = False
+
+    def clear_events(self, value):
+        """A write of value to EVENTS, in which a one in bit 9 clears the shift-0 skip event."""
+        if value >> 9 & 1:
+            self.shift_zero_skip = False
 
     def skip(self):
         """A block with adapt set that is not stepped, as EST_STATUS shows it."""
@@ -322,7 +342,8 @@
         """One valid block: returns the new coefficients [4][K] and keeps the accumulators.
 
         A block that ends at shift 0 is skipped (release 1.4.1): the coefficients come back
-        unchanged, and the accumulators and the profile of the last step are kept."""
+        unchanged, and the accumulators and the profile of the last step are kept. The skip
+        raises EVENTS bit 9 (release 2.0.1)."""
         dither = np.asarray(dither).reshape(CAPTURE_CYCLES, LANES)
         results = np.asarray(results).reshape(CAPTURE_CYCLES, LANES)
         coefficients = np.asarray(coefficients, dtype=np.int64).reshape(LANES, self.terms)
@@ -332,6 +353,7 @@
             raise ValueError("shift out of range")
         if shift == 0:
             self.skip()
+            self.shift_zero_skip = True
             return coefficients.copy()
 
         if profile != self.previous_profile:
diff -ruN -x __pycache__ a/model/test_estimator.py b/model/test_estimator.py
--- a/model/test_estimator.py	2026-12-21 20:19:19.357887390 +0000
+++ b/model/test_estimator.py	2026-12-21 20:19:19.425228108 +0000
@@ -221,6 +221,68 @@
             self.assertTrue(np.any(moved != updated))
 
 
+class ShiftZeroSkipEventTest(unittest.TestCase):
+    """EVENTS bit 9 of release 2.0.1."""
+
+    def setUp(self):
+        random = np.random.default_rng(90)
+        self.block = (random.integers(0, 2, size=(512, 4)), random.integers(-8192, 8192, size=(512, 4)))
+
+    def test_skip_at_shift_zero_raises(self):
+        for depth in (1, 2, 3):
+            estimator = nlc_model.Estimator(depth)
+            coefficients = np.zeros((4, nlc_model.term_count(depth)), dtype=int)
+            self.assertFalse(estimator.shift_zero_skip)
+            estimator.step(*self.block, coefficients, 0)
+            self.assertTrue(estimator.shift_zero_skip)
+            self.assertTrue(estimator.skipped)
+
+            # sticky through later steps
+            estimator.step(*self.block, coefficients, 45)
+            self.assertTrue(estimator.shift_zero_skip)
+            self.assertFalse(estimator.skipped)
+
+    def test_invalid_and_stepped_blocks_do_not_raise(self):
+        coefficients = np.zeros((4, 5), dtype=int)
+        estimator = nlc_model.Estimator(2)
+        estimator.skip()
+        self.assertTrue(estimator.skipped)
+        self.assertFalse(estimator.shift_zero_skip)
+        for shift in (1, 45):
+            estimator.step(*self.block, coefficients, shift)
+            self.assertTrue(estimator.stepped)
+            self.assertFalse(estimator.shift_zero_skip)
+
+    def test_write_of_one_to_bit_nine_clears(self):
+        coefficients = np.zeros((4, 5), dtype=int)
+        estimator = nlc_model.Estimator(2)
+        estimator.step(*self.block, coefficients, 0)
+        estimator.clear_events(0x1FF)
+        self.assertTrue(estimator.shift_zero_skip)
+        estimator.clear_events(0x200)
+        self.assertFalse(estimator.shift_zero_skip)
+        estimator.step(*self.block, coefficients, 0)
+        self.assertTrue(estimator.shift_zero_skip)
+
+    def test_compute_reset_clears(self):
+        estimator = nlc_model.Estimator(2)
+        estimator.step(*self.block, np.zeros((4, 5), dtype=int), 0)
+        estimator.reset()
+        self.assertFalse(estimator.shift_zero_skip)
+
+    def test_raise_wins_over_clear_in_the_same_cycle(self):
+        raised = np.zeros(4, dtype=bool)
+        raised[1] = True
+        for clear_cycle, expected in ((0, 1), (1, 1), (2, 0), (3, 0)):
+            cleared = np.zeros(4, dtype=bool)
+            cleared[clear_cycle] = True
+            values = nlc_model.shift_zero_skip_events(raised, cleared)
+            self.assertEqual(int(values[-1]), expected, f"clear in cycle {clear_cycle}")
+        cleared = np.ones(4, dtype=bool)
+        self.assertEqual(nlc_model.shift_zero_skip_events(raised, cleared, start=1).tolist(), [0, 1, 0, 0])
+        self.assertEqual(nlc_model.shift_zero_skip_events(raised).tolist(), [0, 1, 1, 1])
+
+
 class LinearConverterTest(unittest.TestCase):
     def test_coefficients_stay_at_zero(self):
         shift = 37
diff -ruN -x __pycache__ a/rtl/nlc.v b/rtl/nlc.v
--- a/rtl/nlc.v	2026-12-21 20:19:19.346761396 +0000
+++ b/rtl/nlc.v	2026-12-21 20:19:19.408460500 +0000
@@ -115,6 +115,7 @@
   wire estimator_busy;
   wire last_stepped;
   wire last_skipped;
+  wire valid_skip;
   wire [15:0] step_count;
   wire [3:0] lane_saturated;
 
@@ -170,6 +171,7 @@
     .step_count              (step_count),
     .last_stepped            (last_stepped),
     .last_skipped            (last_skipped),
+    .valid_skip              (valid_skip),
     .lane_saturated          (lane_saturated)
   );
 
@@ -262,7 +264,8 @@
     .reload_profile            (reload_profile),
     .step_count                (step_count),
     .last_stepped              (last_stepped),
-    .last_skipped              (last_skipped)
+    .last_skipped              (last_skipped),
+    .valid_skip                (valid_skip)
   );
 
   // capture
diff -ruN -x __pycache__ a/rtl/nlc_estimator.v b/rtl/nlc_estimator.v
--- a/rtl/nlc_estimator.v	2026-12-21 20:19:19.346824491 +0000
+++ b/rtl/nlc_estimator.v	2026-12-21 20:19:19.412460500 +0000
@@ -29,7 +29,8 @@
 
   output reg  [15:0]  step_count,
   output reg          last_stepped,
-  output reg          last_skipped
+  output reg          last_skipped,
+  output wire         valid_skip
 );
 
   localparam integer K            = 3 * DEPTH - 1;
@@ -159,6 +160,7 @@
   end
 
   assign estimator_busy = busy;
+  assign valid_skip     = skip & capture_valid;
   assign reload_request = (state == REQUEST);
   assign reload_profile = profile;
 
diff -ruN -x __pycache__ a/rtl/nlc_regs.v b/rtl/nlc_regs.v
--- a/rtl/nlc_regs.v	2026-12-21 20:19:19.346430438 +0000
+++ b/rtl/nlc_regs.v	2026-12-21 20:19:19.404460500 +0000
@@ -50,6 +50,7 @@
   input  wire [15:0] step_count,
   input  wire        last_stepped,
   input  wire        last_skipped,
+  input  wire        valid_skip,
   input  wire [3:0]  lane_saturated
 );
 
@@ -84,6 +85,7 @@
   reg  [31:0] low_word;
   reg  [4:0]  events;
   reg  [3:0]  saturation_events;
+  reg         shift_zero_skip;
 
   wire        unarmed;
   wire        accept;
@@ -129,7 +131,7 @@
       OFFSET_CAPTURE:        register_value = {18'd0, capture_profile, 3'd0, capture_complete, capture_valid, estimator_busy, capture_running, capture_armed};
       OFFSET_ESTIMATOR:      register_value = {26'd0, shift};
       OFFSET_EST_STATUS:     register_value = {14'd0, last_skipped, last_stepped, step_count};
-      default:               register_value = {23'd0, saturation_events, events};
+      default:               register_value = {22'd0, shift_zero_skip, saturation_events, events};
     endcase
   end
 
@@ -162,6 +164,20 @@
       saturation_events <= saturation_events & ~saturation_cleared | lane_saturated;
   end
 
+  // shift-0 skip event
+  // on the free clock as well, because the raise lasts a single cycle and
+  // does not enable the register clock
+  wire skip_cleared;
+
+  assign skip_cleared = register_write & register_offset == OFFSET_EVENTS & access_data[9];
+
+  always @(posedge clk) begin
+    if (reset)
+      shift_zero_skip <= 1'b0;
+    else
+      shift_zero_skip <= shift_zero_skip & ~skip_cleared | valid_skip;
+  end
+
   // register file clock
   wire register_clk;
   wire register_clock_enable;
diff -ruN -x __pycache__ a/tb/nlc_tb.sv b/tb/nlc_tb.sv
--- a/tb/nlc_tb.sv	2026-12-21 20:19:19.356418295 +0000
+++ b/tb/nlc_tb.sv	2026-12-21 20:19:19.422417247 +0000
@@ -3678,7 +3678,8 @@
     expected = {10'h0, 6'(profile), 4'h0, 4'b0001, 2'b00, 6'(profile)};
     expect_read(ADDR_PROFILE_STATUS, 32'h003F_0F3F, expected,
                 $sformatf("PROFILE_STATUS after %s (no reload requested)", what));
-    check_events(model_events, $sformatf("EVENTS after %s", what));
+    expected = {22'h0, 1'b1, 4'h0, model_events};
+    expect_read(ADDR_EVENTS, 32'h0000_021F, expected, $sformatf("EVENTS after %s (shift_zero_skip raised)", what));
     check_rows(profile * rows, (profile + 1) * rows - 1, $sformatf("profile %0d after %s", profile, what));
     expect_read(ADDR_EST_STATUS, 32'h0003_FFFF, est_status(model_steps, 1'b0, 1'b1),
                 $sformatf("EST_STATUS %0d cycles after %s", cycle - model_capture_start - 511, what));
@@ -3711,6 +3712,152 @@
     $display("step at %s: %0d of %0d coefficients of profile %0d changed", what, changed, 4 * terms, profile);
   endtask
 
+  // shift_zero_skip (release 2.0.1)
+
+  // EST_STATUS and EVENTS read in turn across the end of a block at shift 0, from before last block skipped is
+  // set: shift_zero_skip must never read set while last block skipped reads clear, nor the other way round
+  task automatic check_skip_visibility(string what);
+    bit skipped;
+    bit raised;
+    int skipped_read;
+    int raised_read;
+    wait_until_cycle(model_capture_start + 480);
+    clear_transfers();
+    for (int n = 0; n < 24; n++) begin
+      void'(add_transfer(NONSEQ, 1'b1, 1'b0, ADDR_EST_STATUS, WORD, 32'h0));
+      void'(add_transfer(NONSEQ, 1'b1, 1'b0, ADDR_EVENTS, WORD, 32'h0));
+    end
+    bus_run();
+    skipped = 1'b0;
+    raised = 1'b0;
+    skipped_read = -1;
+    raised_read = -1;
+    for (int n = 0; n < transfer_total; n++) begin
+      check(transfer_error[n] === 1'b0, $sformatf("read %0d across the end of %s answered ERROR", n, what));
+      if (n % 2 == 0) begin
+        check(!raised || transfer_rdata[n][17] === 1'b1,
+              $sformatf("%s: shift_zero_skip read set before last block skipped (read %0d)", what, n));
+        if (transfer_rdata[n][17] === 1'b1 && !skipped)
+          skipped_read = n;
+        skipped = skipped || transfer_rdata[n][17] === 1'b1;
+      end else begin
+        check(!skipped || transfer_rdata[n][EVENT_SHIFT_ZERO_SKIP] === 1'b1,
+              $sformatf("%s: last block skipped read set before shift_zero_skip (read %0d)", what, n));
+        if (transfer_rdata[n][EVENT_SHIFT_ZERO_SKIP] === 1'b1 && !raised)
+          raised_read = n;
+        raised = raised || transfer_rdata[n][EVENT_SHIFT_ZERO_SKIP] === 1'b1;
+      end
+    end
+    check(skipped_read > 0 && raised_read > 1,
+          $sformatf("%s: last block skipped first read set in read %0d and shift_zero_skip in read %0d of %0d, both expected after the first pair",
+                    what, skipped_read, raised_read, transfer_total));
+    $display("%s: last block skipped first read set in read %0d (cycle %0d), shift_zero_skip in read %0d (cycle %0d)",
+             what, skipped_read, skipped_read >= 0 ? transfer_end_cycle[skipped_read] : -1, raised_read,
+             raised_read >= 0 ? transfer_end_cycle[raised_read] : -1);
+  endtask
+
+  // hresetn alone and writes of 0 to bit 9 keep shift_zero_skip, a write of 1 clears it
+  task automatic check_skip_kept_and_cleared(string what);
+    clear_transfers();
+    bus_reset_item = add_transfer(IDLE, 1'b1, 1'b0, ADDR_ID, WORD, 32'h0);
+    bus_reset_delay = 1;
+    bus_reset_length = 6;
+    void'(add_transfer(NONSEQ, 1'b1, 1'b0, ADDR_EVENTS, WORD, 32'h0));
+    bus_run();
+    check(transfer_time[1] > bus_release_time && transfer_time[1] < bus_release_time + hclk_period,
+          "EVENTS read presented in the first cycle after hresetn");
+    check(transfer_error[1] === 1'b0 && transfer_rdata[1][EVENT_SHIFT_ZERO_SKIP] === 1'b1,
+          $sformatf("EVENTS after hresetn alone, after %s, reads %h (%s), expected shift_zero_skip set", what,
+                    transfer_rdata[1], string'(transfer_error[1] === 1'b0 ? "OKAY" : "ERROR")));
+
+    clear_events(9'h1FF);
+    reg_write(ADDR_EVENTS, 32'hFFFF_FDFF);
+    reg_write(ADDR_CONTROL, {22'h0, 1'b1, 7'h0, model_adapt, model_bypass});
+    expect_read(ADDR_EVENTS, 32'h0000_0200, 32'h0000_0200,
+                $sformatf("shift_zero_skip after %s and writes of 0 to EVENTS bit 9 and of 1 to CONTROL bit 9", what));
+    reg_write(ADDR_EVENTS, 32'h0000_0200);
+    expect_read(ADDR_EVENTS, 32'h0000_0200, 32'h0, $sformatf("shift_zero_skip after %s and a write of 1 to bit 9", what));
+  endtask
+
+  // A block at shift 0 whose starting strobe lies lead cycles before an hclk edge at the calibrated phase, and a
+  // write of 1 to bit 9 or a read presented one hclk cycle after that edge, so taken on clk a fixed number of
+  // cycles after it. Each lead is one clk cycle more between the skip and the access.
+  task automatic timed_skip_access(logic write, logic [13:0] addr, int lead, output logic [31:0] data);
+    int period;
+    int target;
+    int index;
+    arm_capture();
+    wait_transfer_phase();
+    period = cycle;
+    wait_transfer_phase();
+    period = cycle - period;
+    target = cycle + period * ((lead + 8) / period + 1);
+    strobe_in_cycle(target - lead);
+    check(last_strobe_cycle == target - lead && model_capturing,
+          $sformatf("block at shift 0 started %0d cycles before a timed access", target - last_strobe_cycle));
+    wait_until_cycle(target - period - 4);
+    while (cycle < target)
+      wait_transfer_phase();
+    check(cycle == target, $sformatf("hclk edge at the calibrated phase in cycle %0d, expected %0d", cycle, target));
+    clear_transfers();
+    index = add_transfer(NONSEQ, 1'b1, write, addr, WORD, 32'(1 << EVENT_SHIFT_ZERO_SKIP));
+    #(hclk_period * 0.1);
+    bus_run();
+    check(transfer_error[index] === 1'b0, "timed access after a block at shift 0 answered ERROR");
+    data = transfer_rdata[index];
+    wait_capture_complete();
+    check(model_last_valid && model_skipped, "timed block at shift 0 valid and skipped in the reference");
+  endtask
+
+  // rst_n while EVENTS is read back to back with shift_zero_skip set, released as the address of a read is
+  // taken, so that the read is presented in the first hclk cycle after the release
+  task automatic reset_in_traffic(string what);
+    int taken;
+    int earlier;
+    int first_okay;
+    clear_transfers();
+    for (int n = 0; n < 40; n++)
+      void'(add_transfer(NONSEQ, 1'b1, 1'b0, ADDR_EVENTS, WORD, 32'h0));
+    fork
+      bus_run();
+      begin
+        repeat (4) @(address_taken);
+        assert_compute_reset();
+        wait_cycles(40);
+        @(address_taken);
+        release_compute_reset();
+      end
+    join
+    taken = -1;
+    earlier = 0;
+    first_okay = -1;
+    for (int n = 0; n < transfer_total; n++) begin
+      if (taken < 0 && transfer_time[n] >= reset_release_time)
+        taken = n;
+      if (transfer_error[n] === 1'b0 && transfer_end[n] < reset_assert_time) begin
+        earlier++;
+        check(transfer_rdata[n][EVENT_SHIFT_ZERO_SKIP] === 1'b1,
+              $sformatf("EVENTS read %0d before %s reads %h, expected shift_zero_skip set", n, what, transfer_rdata[n]));
+      end
+      if (taken >= 0) begin
+        if (transfer_error[n] === 1'b0) begin
+          if (first_okay < 0)
+            first_okay = n;
+          check(transfer_rdata[n][EVENT_SHIFT_ZERO_SKIP] === 1'b0,
+                $sformatf("EVENTS read %0d after %s reads %h, expected shift_zero_skip clear", n, what, transfer_rdata[n]));
+        end else begin
+          check(first_okay < 0, $sformatf("EVENTS read %0d after %s answered ERROR after an OKAY read", n, what));
+        end
+      end
+    end
+    check(taken >= 0 && reset_release_time < transfer_time[taken] + hclk_period * 0.2,
+          $sformatf("EVENTS read presented in the first cycle after %s", what));
+    check(earlier > 0, $sformatf("no EVENTS read answered OKAY before %s", what));
+    check(first_okay >= 0, $sformatf("no EVENTS read answered OKAY after %s", what));
+    $display("%s: %0d reads with shift_zero_skip set before it, then reads %0d to %0d answered ERROR and %0d read it clear",
+             what, earlier, taken, first_okay - 1, first_okay);
+  endtask
+
   // blocks at shift 0 before and after a step at 45, then a step at 1 on a block of zero results, which
   // shows the accumulators that the step at 45 left, and the start of a step at shifts 2 to 32. After
   // another test the run starts with a compute reset
@@ -3721,6 +3868,11 @@
     int row;
     int value;
     int zero_results;
+    int last_missed;
+    int first_seen;
+    bit ordered;
+    string outcome;
+    logic [31:0] data;
     logic [63:0] earlier_rows [8];
     source = SOURCE_RANDOM;
     if (started) begin
@@ -3741,12 +3893,15 @@
     arm_capture();
     request_strobe();
     check(model_capturing && model_capture_profile == 11, "capture at shift 0 started on profile 11");
+    check_skip_visibility("a valid block at shift 0 after reset");
     wait_capture_complete();
     check_refused_block(11, "a valid block at shift 0 after reset");
     check_capture_sample(1);
+    check_skip_kept_and_cleared("a valid block at shift 0 after reset");
 
     write_shift(45);
     run_stepped_block(11, "shift 45", changed);
+    expect_read(ADDR_EVENTS, 32'h0000_0200, 32'h0, "shift_zero_skip after the step at shift 45");
 
     // after a step, on the stepped profile and on another one
     write_shift(0);
@@ -3756,12 +3911,14 @@
     wait_capture_complete();
     check_refused_block(11, "a valid block at shift 0 after a step");
     check_capture_sample(1);
+    reg_write(ADDR_EVENTS, 32'h0000_0200);
     load_profile(19);
     arm_capture();
     request_strobe();
     check(model_capturing && model_capture_profile == 19, "capture at shift 0 started on profile 19");
     wait_capture_complete();
     check_refused_block(19, "a valid block at shift 0 on another profile after a step");
+    reg_write(ADDR_EVENTS, 32'h0000_0200);
     load_profile(11);
 
     // samples of zero give results of zero, whose products add nothing, so this step at shift 1 takes the
@@ -3771,6 +3928,7 @@
     for (int r = 0; r < rows; r++)
       earlier_rows[r] = bank_model[11 * rows + r];
     run_stepped_block(11, "shift 1 on zero results", changed);
+    expect_read(ADDR_EVENTS, 32'h0000_0200, 32'h0, "shift_zero_skip after the step at shift 1");
     source = SOURCE_RANDOM;
     zero_results = 0;
     for (int n = 0; n < 512; n++)
@@ -3795,6 +3953,75 @@
              differing, 4 * terms);
     check(differing > 0, "the refused block would leave the step at shift 1 as it is");
 
+    // no shift_zero_skip from an invalid block or from a block with adapt clear at shift 0
+    write_shift(0);
+    write_control(1'b1, 1'b1);
+    arm_capture();
+    request_strobe();
+    wait_capture_complete();
+    check(!model_last_valid, "block in bypass at shift 0 invalid");
+    check_events(model_events, "bypass_in_capture after a block at shift 0");
+    expect_read(ADDR_EST_STATUS, 32'h0003_FFFF, est_status(model_steps, 1'b0, 1'b1),
+                "EST_STATUS after a block in bypass at shift 0");
+    expect_read(ADDR_EVENTS, 32'h0000_0200, 32'h0, "shift_zero_skip after an invalid block at shift 0");
+    clear_events(5'h1F);
+    write_control(1'b0, 1'b0);
+    arm_capture();
+    request_strobe();
+    wait_capture_complete();
+    check(model_last_valid, "block at shift 0 with adapt clear valid");
+    expect_read(ADDR_EST_STATUS, 32'h0003_FFFF, est_status(model_steps, 1'b0, 1'b1),
+                "EST_STATUS after a block at shift 0 with adapt clear");
+    expect_read(ADDR_EVENTS, 32'h0000_0200, 32'h0, "shift_zero_skip after a block at shift 0 with adapt clear");
+    write_control(1'b0, 1'b1);
+
+    // A read sees the bit from the cycle after the skip, so the last lead whose timed read misses it puts the
+    // skip in the clk cycle of the access
+    last_missed = -1;
+    first_seen = -1;
+    ordered = 1'b1;
+    for (int lead = 504; lead <= 510; lead++) begin
+      reg_write(ADDR_EVENTS, 32'h0000_0200);
+      timed_skip_access(1'b0, ADDR_EVENTS, lead, data);
+      if (data[EVENT_SHIFT_ZERO_SKIP] === 1'b1) begin
+        if (first_seen < 0)
+          first_seen = lead;
+      end else begin
+        ordered = ordered && first_seen < 0;
+        last_missed = lead;
+      end
+    end
+    check(ordered && last_missed >= 504 && first_seen == last_missed + 1,
+          $sformatf("timed EVENTS reads missed shift_zero_skip up to lead %0d and saw it from %0d", last_missed,
+                    first_seen));
+
+    // last block skipped, from 0 after rst_n, read alike turns at the same lead
+    for (int lead = last_missed; lead <= last_missed + 1; lead++) begin
+      reset_in_traffic($sformatf("rst_n in traffic before a timed EST_STATUS read at lead %0d", lead));
+      check_reset_registers("rst_n in traffic with shift_zero_skip set");
+      write_control(1'b0, 1'b1);
+      swap_profile(11);
+      timed_skip_access(1'b0, ADDR_EST_STATUS, lead, data);
+      check(data[17] === (lead > last_missed),
+            $sformatf("timed EST_STATUS read at lead %0d reads last block skipped %b, where shift_zero_skip turned after lead %0d",
+                      lead, data[17], last_missed));
+    end
+
+    // A write taken like those reads clears in the cycle of the skip at lead last_missed. The raise must win
+    // there and later, and lose to a clear a cycle after it.
+    outcome = "";
+    for (int lead = last_missed - 2; lead <= last_missed + 2; lead++) begin
+      reg_write(ADDR_EVENTS, 32'h0000_0200);
+      timed_skip_access(1'b1, ADDR_EVENTS, lead, data);
+      reg_read(ADDR_EVENTS, data);
+      check(data[EVENT_SHIFT_ZERO_SKIP] === (lead <= last_missed),
+            $sformatf("shift_zero_skip raised %0d cycles from the cycle of a clear: bit reads %b, expected %b",
+                      last_missed - lead, data[EVENT_SHIFT_ZERO_SKIP], lead <= last_missed));
+      outcome = {outcome, $sformatf(" %0d:%b", last_missed - lead, data[EVENT_SHIFT_ZERO_SKIP])};
+    end
+    $display("timed accesses with the skip in their clk cycle at lead %0d; raise against clear, kept:%s", last_missed,
+             outcome);
+
     // a step starts at every shift with a single bit set, and a compute reset ends it in its first pass
     for (int shift = 2; shift <= 32; shift *= 2) begin
       write_shift(shift);
diff -ruN -x __pycache__ a/tb/nlc_tb_pkg.sv b/tb/nlc_tb_pkg.sv
--- a/tb/nlc_tb_pkg.sv	2026-12-21 20:19:19.356362132 +0000
+++ b/tb/nlc_tb_pkg.sv	2026-12-21 20:19:19.422366725 +0000
@@ -29,6 +29,7 @@
   localparam int EVENT_UNCLEAN_CAPTURE   = 3;
   localparam int EVENT_RELOAD_CANCELLED  = 4;
   localparam int EVENT_LANE_SATURATED    = 5;
+  localparam int EVENT_SHIFT_ZERO_SKIP   = 9;
 
   function automatic longint rnd(longint value, int shift);
     return (value + (longint'(1) <<< (shift - 1))) >>> shift;
