diff -ruN -x __pycache__ a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,27 +1,27 @@
 {
  "top": "nlc",
  "files": [
-  "rtl/nlc_ahb.v",
-  "rtl/nlc_basis.v",
-  "rtl/nlc_booth_encode.v",
-  "rtl/nlc_booth_product.v",
-  "rtl/nlc_capture.v",
-  "rtl/nlc_clock_gate.v",
-  "rtl/nlc_coef_bank.v",
-  "rtl/nlc_compress.v",
-  "rtl/nlc_compress32.v",
-  "rtl/nlc_compress42.v",
-  "rtl/nlc_estimator.v",
-  "rtl/nlc_lane.v",
-  "rtl/nlc_ram_256x64.v",
-  "rtl/nlc_ram_32x46.v",
-  "rtl/nlc_regs.v",
-  "rtl/nlc_reset_sync.v",
-  "rtl/nlc_square.v",
-  "rtl/nlc_sum.v",
-  "rtl/nlc_sync.v",
-  "rtl/nlc_weight.v",
-  "rtl/nlc.v"
+  "build/nlc_eco1/src/rtl/nlc_ahb.v",
+  "build/nlc_eco1/src/rtl/nlc_basis.v",
+  "build/nlc_eco1/src/rtl/nlc_booth_encode.v",
+  "build/nlc_eco1/src/rtl/nlc_booth_product.v",
+  "build/nlc_eco1/src/rtl/nlc_capture.v",
+  "build/nlc_eco1/src/rtl/nlc_clock_gate.v",
+  "build/nlc_eco1/src/rtl/nlc_coef_bank.v",
+  "build/nlc_eco1/src/rtl/nlc_compress.v",
+  "build/nlc_eco1/src/rtl/nlc_compress32.v",
+  "build/nlc_eco1/src/rtl/nlc_compress42.v",
+  "build/nlc_eco1/src/rtl/nlc_estimator.v",
+  "build/nlc_eco1/src/rtl/nlc_lane.v",
+  "build/nlc_eco1/src/rtl/nlc_ram_256x64.v",
+  "build/nlc_eco1/src/rtl/nlc_ram_32x46.v",
+  "build/nlc_eco1/src/rtl/nlc_regs.v",
+  "build/nlc_eco1/src/rtl/nlc_reset_sync.v",
+  "build/nlc_eco1/src/rtl/nlc_square.v",
+  "build/nlc_eco1/src/rtl/nlc_sum.v",
+  "build/nlc_eco1/src/rtl/nlc_sync.v",
+  "build/nlc_eco1/src/rtl/nlc_weight.v",
+  "build/nlc_eco1/src/rtl/nlc.v"
  ],
  "inc": [],
  "clocks": [
@@ -51,8 +51,8 @@
  "bench": {
   "top": "nlc_tb",
   "files": [
-   "tb/nlc_tb_pkg.sv",
-   "tb/nlc_tb.sv"
+   "build/nlc_eco1/src/tb/nlc_tb_pkg.sv",
+   "build/nlc_eco1/src/tb/nlc_tb.sv"
   ],
   "inc": [],
   "data": [
@@ -76,7 +76,7 @@
   ]
  },
  "spec": "doc/specification.rst",
- "model": "model/nlc_model.py",
+ "model": "build/nlc_eco1/src/model/nlc_model.py",
  "macros": [
   "fakeram_256x64",
   "fakeram_32x46"
diff -ruN -x __pycache__ a/model/nlc_model.py b/model/nlc_model.py
--- a/model/nlc_model.py
+++ b/model/nlc_model.py
@@ -3,6 +3,7 @@
 LANES = 4
 SAMPLE_BITS = 12
 RESULT_BITS = 14
+TOTAL_BITS = 16
 COEFFICIENT_BITS = 10
 ACCUMULATOR_BITS = 46
 CAPTURE_CYCLES = 512
@@ -75,8 +76,8 @@
     return result
 
 
-def run_lanes(samples, coefficients, bypass=False, previous=None, depth=2):
-    """Results [cycles][4] of the four lanes; previous holds the samples of the cycle before."""
+def lane_totals(samples, coefficients, bypass=False, previous=None, depth=2):
+    """Sums [cycles][4] of the four lanes before they are limited to the result range."""
     samples = np.asarray(samples, dtype=np.int64).reshape(-1, LANES)
     coefficients = np.asarray(coefficients, dtype=np.int64).reshape(LANES, term_count(depth))
     check_range(samples, SAMPLE_BITS, "sample")
@@ -92,7 +93,36 @@
     lane_terms = terms(series, depth, LANES).reshape(term_count(depth), -1, LANES)
     weighted = rnd(lane_terms * coefficients.T[:, None, :], 13)
     total = 4 * samples + weighted.sum(axis=0)
-    return sat(total, RESULT_BITS)
+    check_range(total, TOTAL_BITS, "sum")
+    return total
+
+
+def run_lanes(samples, coefficients, bypass=False, previous=None, depth=2):
+    """Results [cycles][4] of the four lanes; previous holds the samples of the cycle before."""
+    return sat(lane_totals(samples, coefficients, bypass, previous, depth), RESULT_BITS)
+
+
+def saturated(samples, coefficients, bypass=False, previous=None, depth=2):
+    """Flags [cycles][4], set where a lane limits its result (release 1.1)."""
+    low, high = limits(RESULT_BITS)
+    total = lane_totals(samples, coefficients, bypass, previous, depth)
+    return (total < low) | (total > high)
+
+
+def saturation_events(flags, cleared=None, start=0):
+    """EVENTS bits 8:5 in the cycle after each result cycle, from the flags [cycles][4] of the
+    results at the ports and the bits cleared [cycles] by writes taken in that cycle."""
+    flags = np.asarray(flags, dtype=bool).reshape(-1, LANES)
+    if cleared is None:
+        cleared = np.zeros(len(flags), dtype=np.int64)
+    weights = 1 << np.arange(LANES)
+    raised = flags.astype(np.int64) @ weights
+    value = start
+    values = np.empty(len(flags), dtype=np.int64)
+    for cycle in range(len(flags)):
+        value = value & ~int(cleared[cycle]) & 0xF | int(raised[cycle])
+        values[cycle] = value
+    return values
 
 
 # coefficient bank
diff -ruN -x __pycache__ a/model/test_lanes.py b/model/test_lanes.py
--- a/model/test_lanes.py
+++ b/model/test_lanes.py
@@ -34,6 +34,29 @@
     return np.array(results).reshape(-1, 4)
 
 
+def reference_totals(samples, coefficients, depth, previous=(0, 0, 0, 0)):
+    def square(x):
+        return (x * x + 128) >> 8
+
+    def cube(x):
+        return (square(x) * x + 1024) >> 11
+
+    series = [int(x) for x in previous] + [int(x) for row in samples for x in row]
+    count = nlc_model.term_count(depth)
+    totals = []
+    for j in range(4, len(series)):
+        x = series[j]
+        terms = [0] * count
+        for m in range(depth):
+            terms[2 * m] = square(series[j - m])
+            terms[2 * m + 1] = cube(series[j - m])
+        for m in range(1, depth):
+            terms[2 * depth + m - 1] = (x * series[j - m] + 128) >> 8
+        totals.append(4 * x + sum((term * int(c) + 4096) >> 13
+                                  for term, c in zip(terms, coefficients[j % 4])))
+    return np.array(totals).reshape(-1, 4)
+
+
 def uniform_coefficients(depth, value):
     return np.full((4, nlc_model.term_count(depth)), value)
 
@@ -170,6 +193,101 @@
             nlc_model.term_count(4)
 
 
+class SaturationTest(unittest.TestCase):
+    def test_flags_match_scalar_reference(self):
+        random = np.random.default_rng(11)
+        for depth in (1, 2, 3):
+            count = nlc_model.term_count(depth)
+            samples = random.integers(-2048, 2048, size=(400, 4))
+            samples[::5] = 2047
+            samples[2::7] = -2048
+            coefficients = random.integers(-512, 512, size=(4, count))
+            coefficients[0] = 511
+            coefficients[3] = -512
+            previous = random.integers(-2048, 2048, size=4)
+            totals = reference_totals(samples, coefficients, depth, previous)
+            flags = nlc_model.saturated(samples, coefficients, previous=previous, depth=depth)
+            np.testing.assert_array_equal(flags, (totals > 8191) | (totals < -8192),
+                                          err_msg=f"depth {depth}")
+            self.assertTrue(flags.any() and not flags.all())
+            results = nlc_model.run_lanes(samples, coefficients, previous=previous, depth=depth)
+            self.assertTrue(np.isin(results[flags], [8191, -8192]).all())
+
+    def test_totals_fit_sixteen_bits(self):
+        for value, sample in ((511, 2047), (-512, -2048), (-512, 2047), (511, -2048)):
+            totals = nlc_model.lane_totals([[sample] * 4], uniform_coefficients(3, value),
+                                           previous=[sample] * 4, depth=3)
+            self.assertLessEqual(np.abs(totals).max(), 16384)
+
+    def test_limit_reached_without_limiting(self):
+        # -8192 in bypass, and -8192 - 1024 + 1024 with correction
+        samples = [[-2048] * 4]
+        flags = nlc_model.saturated(samples, uniform_coefficients(2, -512), bypass=True)
+        self.assertFalse(flags.any())
+        coefficients = np.zeros((4, 5), dtype=int)
+        coefficients[:, 0] = -512
+        coefficients[:, 1] = -512
+        self.assertEqual(nlc_model.run_lanes(samples, coefficients, previous=[-2048] * 4).tolist(),
+                         [[-8192] * 4])
+        self.assertFalse(nlc_model.saturated(samples, coefficients, previous=[-2048] * 4).any())
+
+        # 8188 + 2 from the square + 1 from the cross product with 1024 gives 8191
+        coefficients = np.zeros((4, 5), dtype=int)
+        coefficients[1, 0] = 1
+        coefficients[1, 4] = 1
+        samples = [[1024, 2047, 0, 0]]
+        totals = nlc_model.lane_totals(samples, coefficients, previous=[0] * 4)
+        self.assertEqual(totals[0, 1], 8191)
+        self.assertEqual(nlc_model.run_lanes(samples, coefficients, previous=[0] * 4)[0, 1], 8191)
+        self.assertFalse(nlc_model.saturated(samples, coefficients, previous=[0] * 4).any())
+
+    def test_one_more_step_limits(self):
+        coefficients = np.zeros((4, 5), dtype=int)
+        coefficients[:, 0] = [1, 1, 2, 1]
+        totals = nlc_model.lane_totals([[2047] * 4], coefficients, previous=[0] * 4)
+        flags = nlc_model.saturated([[2047] * 4], coefficients, previous=[0] * 4)
+        self.assertEqual(totals[0].tolist(), [8190, 8190, 8192, 8190])
+        self.assertEqual(flags.tolist(), [[False, False, True, False]])
+
+    def test_bypass_never_raises(self):
+        every_sample = np.arange(-2048, 2048).reshape(-1, 4)
+        for depth in (1, 2, 3):
+            for value in (511, -512):
+                flags = nlc_model.saturated(every_sample, uniform_coefficients(depth, value),
+                                            bypass=True, depth=depth)
+                self.assertFalse(flags.any())
+
+    def test_events_are_sticky_and_cleared_by_ones(self):
+        flags = np.zeros((8, 4), dtype=bool)
+        flags[1, 2] = True
+        flags[5, 0] = True
+        cleared = np.zeros(8, dtype=int)
+        cleared[3] = 0b0100
+        values = nlc_model.saturation_events(flags, cleared)
+        self.assertEqual(values.tolist(), [0, 4, 4, 0, 0, 1, 1, 1])
+
+    def test_raise_wins_over_clear_in_the_same_cycle(self):
+        flags = np.zeros((4, 4), dtype=bool)
+        flags[1, 3] = True
+        for clear_cycle, expected in ((0, 8), (1, 8), (2, 0)):
+            cleared = np.zeros(4, dtype=int)
+            cleared[clear_cycle] = 0b1000
+            values = nlc_model.saturation_events(flags, cleared, start=0)
+            self.assertEqual(int(values[-1]), expected, f"clear in cycle {clear_cycle}")
+        cleared = np.full(4, 0xF)
+        self.assertEqual(nlc_model.saturation_events(flags, cleared, start=0xF).tolist(), [0, 8, 0, 0])
+
+    def test_events_of_a_lane_stream(self):
+        coefficients = uniform_coefficients(3, 511)
+        samples = np.zeros((12, 4), dtype=int)
+        samples[4, 1] = 2047
+        samples[9, 3] = 2047
+        flags = nlc_model.saturated(samples, coefficients, depth=3)
+        self.assertEqual([tuple(index) for index in np.argwhere(flags)], [(4, 1), (9, 3)])
+        values = nlc_model.saturation_events(flags)
+        self.assertEqual(values.tolist(), [0, 0, 0, 0, 2, 2, 2, 2, 2, 10, 10, 10])
+
+
 class BankTest(unittest.TestCase):
     def test_row_layout(self):
         rows = nlc_model.pack_lane([-1, 0, 1, -512, 511], 2)
diff -ruN -x __pycache__ a/rtl/nlc.v b/rtl/nlc.v
--- a/rtl/nlc.v
+++ b/rtl/nlc.v
@@ -116,6 +116,7 @@
   wire last_stepped;
   wire last_skipped;
   wire [15:0] step_count;
+  wire [3:0] lane_saturated;
 
   nlc_regs #(
     .DEPTH (DEPTH)
@@ -168,7 +169,8 @@
     .estimator_busy          (estimator_busy),
     .step_count              (step_count),
     .last_stepped            (last_stepped),
-    .last_skipped            (last_skipped)
+    .last_skipped            (last_skipped),
+    .lane_saturated          (lane_saturated)
   );
 
   // coefficient bank and loader
@@ -326,6 +328,7 @@
         .sample_in    (samples[12*i +: 12]),
         .dither_in    (dithers[i]),
         .result_out   (result[14*i +: 14]),
+        .saturated_out (lane_saturated[i]),
         .sample_s0    (sample_s0[12*i +: 12]),
         .dither_s0    (dither_s0[i]),
         .shadow_write (shadow_write),
diff -ruN -x __pycache__ a/rtl/nlc_lane.v b/rtl/nlc_lane.v
--- a/rtl/nlc_lane.v
+++ b/rtl/nlc_lane.v
@@ -8,6 +8,7 @@
   input  wire [11:0] sample_in,
   input  wire        dither_in,
   output wire [13:0] result_out,
+  output wire        saturated_out,
   output wire [11:0] sample_s0,
   output wire        dither_s0,
 
@@ -71,11 +72,12 @@
   nlc_sum #(
     .DEPTH (DEPTH)
   ) u_sum (
-    .clk        (clk),
-    .reset      (reset),
-    .sample_s2  (sample_s2),
-    .weights    (weights),
-    .result_out (result_out)
+    .clk           (clk),
+    .reset         (reset),
+    .sample_s2     (sample_s2),
+    .weights       (weights),
+    .result_out    (result_out),
+    .saturated_out (saturated_out)
   );
 
 endmodule
diff -ruN -x __pycache__ a/rtl/nlc_regs.v b/rtl/nlc_regs.v
--- a/rtl/nlc_regs.v
+++ b/rtl/nlc_regs.v
@@ -49,7 +49,8 @@
   input  wire        estimator_busy,
   input  wire [15:0] step_count,
   input  wire        last_stepped,
-  input  wire        last_skipped
+  input  wire        last_skipped,
+  input  wire [3:0]  lane_saturated
 );
 
   localparam [7:0] DEPTH_FIELD = DEPTH;
@@ -82,6 +83,7 @@
   reg         access;
   reg  [31:0] low_word;
   reg  [4:0]  events;
+  reg  [3:0]  saturation_events;
 
   wire        unarmed;
   wire        accept;
@@ -127,7 +129,7 @@
       OFFSET_CAPTURE:        register_value = {18'd0, capture_profile, 3'd0, capture_complete, capture_valid, estimator_busy, capture_running, capture_armed};
       OFFSET_ESTIMATOR:      register_value = {26'd0, shift};
       OFFSET_EST_STATUS:     register_value = {14'd0, last_skipped, last_stepped, step_count};
-      default:               register_value = {27'd0, events};
+      default:               register_value = {23'd0, saturation_events, events};
     endcase
   end
 
@@ -146,6 +148,20 @@
   assign events_raised = {event_reload_cancelled, event_unclean_capture, event_bypass_in_capture, event_swap_in_capture, event_strobe_busy};
   assign events_cleared = register_write & register_offset == OFFSET_EVENTS ? access_data[4:0] : 5'd0;
 
+  // saturation events
+  // these run on the free clock, because a lane can saturate for a single
+  // cycle while the register clock is stopped
+  wire [3:0] saturation_cleared;
+
+  assign saturation_cleared = register_write & register_offset == OFFSET_EVENTS ? access_data[8:5] : 4'd0;
+
+  always @(posedge clk) begin
+    if (reset)
+      saturation_events <= 4'd0;
+    else
+      saturation_events <= saturation_events & ~saturation_cleared | lane_saturated;
+  end
+
   // register file clock
   wire register_clk;
   wire register_clock_enable;
diff -ruN -x __pycache__ a/rtl/nlc_sum.v b/rtl/nlc_sum.v
--- a/rtl/nlc_sum.v
+++ b/rtl/nlc_sum.v
@@ -5,7 +5,8 @@
   input  wire                      reset,
   input  wire [11:0]               sample_s2,
   input  wire [12*(3*DEPTH-1)-1:0] weights,
-  output wire [13:0]               result_out
+  output wire [13:0]               result_out,
+  output wire                      saturated_out
 );
 
   localparam TERMS = 3 * DEPTH - 1;
@@ -56,14 +57,19 @@
   wire [13:0] limited = overflow ? {total[15], {13{~total[15]}}} : total[13:0];
 
   reg [13:0] result;
+  reg        saturated;
 
   always @(posedge clk) begin
-    if (reset)
+    if (reset) begin
       result <= 14'd0;
-    else
+      saturated <= 1'b0;
+    end else begin
       result <= limited;
+      saturated <= overflow;
+    end
   end
 
   assign result_out = result;
+  assign saturated_out = saturated;
 
 endmodule
diff -ruN -x __pycache__ a/tb/nlc_tb.sv b/tb/nlc_tb.sv
--- a/tb/nlc_tb.sv
+++ b/tb/nlc_tb.sv
@@ -18,6 +18,7 @@
   localparam int SOURCE_FULL_SCALE = 3;
   localparam int SOURCE_VECTORS = 4;
   localparam int SOURCE_LARGE = 5;
+  localparam int SOURCE_QUIET = 6;
 
   // coefficient styles
   localparam int STYLE_SMALL = 1;
@@ -168,6 +169,25 @@
   bit uncertain = 1'b0;
   string uncertain_reason = "";
 
+  // lane saturated bits of EVENTS, those certainly and those possibly set in each clk cycle
+  logic [3:0] saturation_low = '0;
+  logic [3:0] saturation_high = '0;
+  logic [3:0] saturation_low_history [HISTORY];
+  logic [3:0] saturation_high_history [HISTORY];
+  int saturation_clears = 0;
+  bit saturation_cleared = 1'b0;
+  logic [3:0] saturation_clear_bits = '0;
+  logic [3:0] saturation_clear_raised = '0;
+  int limited_count [4];
+  int last_limited [4];
+  longint limited_results = 0;
+  longint saturation_reads = 0;
+  longint saturation_reads_clear = 0;
+  int spike_cycle = -1;
+  int spike_lane = 0;
+  int spike_counts [4];
+  real transfer_phase = -1.0;
+
   // bypass as seen at the result ports
   bit bypass_before = 1'b0;
   bit bypass_after = 1'b0;
@@ -293,6 +313,8 @@
     $display("FIGURE cycles %0d", cycle);
     $display("bus: %0d transfers, %0d ERROR responses, %0d IDLE or BUSY, longest wait %0d hclk cycles",
              bus_transfers, bus_errors, bus_idles, longest_wait);
+    $display("lane saturated bits: %0d limited results, %0d EVENTS reads judged, %0d of them with no bit set",
+             limited_results, saturation_reads, saturation_reads_clear);
     $display("checks: %0d passed, %0d failed", checks - failures, failures);
     if (failures == 0)
       $display("BENCH PASS");
@@ -363,18 +385,17 @@
                        set_coefficient[s][lane][6], set_coefficient[s][lane][7]);
   endfunction
 
-  // sum before saturation, to count the cases that saturate
-  function automatic longint unsaturated_result(int sample_cycle, int lane);
+  // sum before the result is limited
+  function automatic longint expected_total(int sample_cycle, int lane);
     int j;
     int s;
-    longint sum;
     j = 4 * sample_cycle + lane;
     s = set_history[sample_cycle % HISTORY];
-    sum = 4 * longint'(history_sample(j));
-    for (int k = 0; k < terms; k++)
-      sum += longint'(weighted(term(depth, k, history_sample(j), history_sample(j - 1), history_sample(j - 2)),
-                               set_coefficient[s][lane][k]));
-    return sum;
+    return lane_total(depth, 1'b0, history_sample(j), history_sample(j - 1), history_sample(j - 2),
+                      set_coefficient[s][lane][0], set_coefficient[s][lane][1],
+                      set_coefficient[s][lane][2], set_coefficient[s][lane][3],
+                      set_coefficient[s][lane][4], set_coefficient[s][lane][5],
+                      set_coefficient[s][lane][6], set_coefficient[s][lane][7]);
   endfunction
 
   function automatic int bypass_state(int port_cycle);
@@ -426,6 +447,9 @@
         if (data_random(2) == 1)
           value = -value;
       end
+      SOURCE_QUIET: begin
+        value = int'(data_random(512)) - 256;
+      end
       default: begin
         value = int'(data_random(4096)) - 2048;
       end
@@ -540,6 +564,8 @@
       if (source == SOURCE_VECTORS)
         dither_bit = vector_dither(lane);
       value = next_sample(lane, dither_bit);
+      if (c == spike_cycle && lane == spike_lane)
+        value = 2047;
       sample[lane] = value[11:0];
       dither[lane] = dither_bit;
       sample_history[(4 * c + lane) % (HISTORY * 4)] = value;
@@ -563,6 +589,90 @@
     drive_samples();
   end
 
+  // lane saturated bits
+
+  // A limited result at the ports in cycle c sets its bit at the edge that ends c, together with a clear
+  // taken in c, and the raise wins. The cycle of a clear is only known to lie within its transfer, so a
+  // raise during it may or may not survive.
+  function automatic void update_saturation(int c, logic [3:0] certain, logic [3:0] possible);
+    logic [3:0] low;
+    logic [3:0] high;
+    low = saturation_low | certain;
+    high = saturation_high | possible;
+    if (saturation_clears > 0 || saturation_cleared) begin
+      low = (saturation_low & ~saturation_clear_bits) | certain;
+      saturation_clear_raised |= possible;
+      if (saturation_clears == 0) begin
+        high = (high & ~saturation_clear_bits) | (saturation_clear_raised & saturation_clear_bits);
+        saturation_cleared = 1'b0;
+        saturation_clear_bits = '0;
+      end
+    end
+
+    // the synchronized reset clears the bits within four cycles of rst_n, and nothing raised before the
+    // release survives it
+    if (!reset_released || c <= reset_release_cycle + 4) begin
+      low = '0;
+      if (c >= reset_assert_cycle + 4) begin
+        high = '0;
+        saturation_clear_raised = '0;
+      end
+    end
+
+    saturation_low = low;
+    saturation_high = high;
+    saturation_low_history[(c + 1) % HISTORY] = low;
+    saturation_high_history[(c + 1) % HISTORY] = high;
+  endfunction
+
+  function automatic void open_saturation_clear(logic [3:0] bits);
+    if (bits == '0)
+      return;
+    if (saturation_clears == 0 && !saturation_cleared)
+      saturation_clear_raised = '0;
+    saturation_clears++;
+    saturation_clear_bits |= bits;
+  endfunction
+
+  // an ERROR answer cleared nothing, and the low bits stay as lowered while the write was open
+  function automatic void close_saturation_clear(bit error);
+    if (saturation_clears == 0)
+      return;
+    saturation_clears--;
+    if (!error)
+      saturation_cleared = 1'b1;
+    else if (saturation_clears == 0 && !saturation_cleared)
+      saturation_clear_bits = '0;
+  endfunction
+
+  // a read takes the bits in one clk cycle between its address phase and its answer
+  function automatic void check_saturation_read(logic [3:0] bits, int first, int last);
+    bit found;
+    logic [3:0] low;
+    logic [3:0] high;
+    saturation_reads++;
+    checks++;
+    if ($isunknown(bits)) begin
+      fail($sformatf("EVENTS lane saturated bits read %b", bits));
+      return;
+    end
+    if (last - first >= HISTORY / 2) begin
+      fail($sformatf("EVENTS read from cycle %0d to %0d, too long to judge its lane saturated bits", first, last));
+      return;
+    end
+    if (saturation_high_history[last % HISTORY] == '0)
+      saturation_reads_clear++;
+    found = 1'b0;
+    for (int c = first; c <= last && !found; c++) begin
+      low = saturation_low_history[c % HISTORY];
+      high = saturation_high_history[c % HISTORY];
+      found = (bits & low) == low && (bits & ~high) == '0;
+    end
+    if (!found)
+      fail($sformatf("EVENTS lane saturated bits read %b between cycles %0d and %0d, where the reference ends with %b set and %b possibly set",
+                     bits, first, last, saturation_low_history[last % HISTORY], saturation_high_history[last % HISTORY]));
+  endfunction
+
   // result checks
 
   task automatic check_results();
@@ -574,10 +684,16 @@
     int mode;
     bit ok;
     int n;
+    int reference;
+    bit limited;
+    logic [3:0] limited_certain;
+    logic [3:0] limited_possible;
     c = cycle;
     sample_cycle = c - 5;
     if (c < 4)
       return;
+    limited_certain = '0;
+    limited_possible = '0;
     for (int lane = 0; lane < 4; lane++) begin
       if ($isunknown(result[lane])) begin
         fail($sformatf("lane %0d result unknown", lane));
@@ -594,6 +710,18 @@
         other = expected_result(sample_cycle, lane, 1'b1);
         ok = ok || observed == other;
       end
+
+      // saturated flag of this result; within a bypass change it follows the result seen
+      reference = expected;
+      limited = mode != 1 && (expected == 8191 || expected == -8192) && overflow(expected_total(sample_cycle, lane));
+      if (mode == 2) begin
+        limited_possible[lane] = limited && observed == expected;
+        limited_certain[lane] = limited && observed == expected && observed != other;
+      end else begin
+        limited_possible[lane] = limited;
+        limited_certain[lane] = limited;
+      end
+
       if (reset_window) begin
         if (c < reset_assert_cycle + 6) begin
           ok = ok || observed == 0;
@@ -632,9 +760,25 @@
       end
       if (stretch)
         stretch_results++;
-      if (expected == 8191 && unsaturated_result(sample_cycle, lane) > 8191 && mode == 0)
+      if (reset_window) begin
+        if (observed != reference) begin
+          limited_certain[lane] = 1'b0;
+          limited_possible[lane] = 1'b0;
+        end
+        if (c < reset_assert_cycle + 6)
+          limited_certain[lane] = 1'b0;
+        else if (!reset_released || c <= reset_release_cycle + 5)
+          limited_possible[lane] = 1'b0;
+      end
+      if (limited_certain[lane]) begin
+        limited_count[lane]++;
+        last_limited[lane] = c;
+      end
+      if (limited_possible[lane])
+        limited_results++;
+      if (limited && expected == 8191 && mode == 0)
         saturated_high++;
-      if (expected == -8192 && unsaturated_result(sample_cycle, lane) < -8192 && mode == 0)
+      if (limited && expected == -8192 && mode == 0)
         saturated_low++;
       if (mode == 1 && observed == 8188)
         full_scale_high++;
@@ -647,6 +791,7 @@
         capture_y[n][lane] = observed;
       end
     end
+    update_saturation(c, limited_certain, limited_possible);
     if (reset_window && reset_released && c > reset_release_cycle + 10)
       reset_window = 1'b0;
     if (stretch)
@@ -805,6 +950,11 @@
     return index;
   endfunction
 
+  function automatic bit events_access(int index);
+    return transfer_select[index] && transfer_trans[index][1] && transfer_addr[index] == ADDR_EVENTS &&
+           transfer_size[index] == WORD;
+  endfunction
+
   task automatic bus_align();
     if ($realtime != bus_rest_time) begin
       @(posedge hclk);
@@ -893,6 +1043,10 @@
           transfer_error[phase] = transfer_select[phase] ? response : 1'b0;
           transfer_end[phase] = $realtime;
           transfer_end_cycle[phase] = cycle;
+          if (events_access(phase) && transfer_write[phase])
+            close_saturation_clear(response !== 1'b0);
+          if (events_access(phase) && !transfer_write[phase] && response === 1'b0)
+            check_saturation_read(data[8:5], transfer_cycle[phase], cycle);
         end
         phase = -1;
         waited = 0;
@@ -902,6 +1056,8 @@
           if (transfer_trans[next][1]) begin
             phase = next;
             other_left = transfer_other_wait[next];
+            if (events_access(next) && transfer_write[next])
+              open_saturation_clear(transfer_wdata[next][8:5]);
           end else begin
             transfer_state[next] = 1;
           end
@@ -934,6 +1090,8 @@
     other_phase = 1'b0;
     other_ready = 1'b1;
     bus_rest_time = $realtime;
+    while (saturation_clears > 0)
+      close_saturation_clear(1'b0);
   endtask
 
   // one process runs the engine, so that its code stands once
@@ -1581,9 +1739,9 @@
     do_expect_read(ADDR_EVENTS, 32'h1F, {27'h0, expected}, what);
   endtask
 
-  task automatic do_clear_events(logic [4:0] bits);
-    do_reg_write(ADDR_EVENTS, {27'h0, bits});
-    model_events &= ~bits;
+  task automatic do_clear_events(logic [8:0] bits);
+    do_reg_write(ADDR_EVENTS, {23'h0, bits});
+    model_events &= ~bits[4:0];
   endtask
 
   // model vectors
@@ -1888,7 +2046,7 @@
         SERVICE_CHECK_CAPTURE_ROW: do_check_capture_row(service_a, service_b);
         SERVICE_CHECK_CAPTURE_SAMPLE: do_check_capture_sample(service_a);
         SERVICE_CHECK_EVENTS: do_check_events(service_word[4:0], service_text);
-        SERVICE_CLEAR_EVENTS: do_clear_events(service_word[4:0]);
+        SERVICE_CLEAR_EVENTS: do_clear_events(service_word[8:0]);
         SERVICE_POLL_STATUS: do_poll_status(service_addr, service_mask, service_word, service_a, service_b,
                                             service_text, service_data);
         SERVICE_WAIT_COMPUTE_RELEASE: do_wait_compute_release();
@@ -2021,11 +2179,26 @@
     service_call(SERVICE_CHECK_EVENTS);
   endtask
 
-  task automatic clear_events(logic [4:0] bits);
-    service_word = {27'h0, bits};
+  task automatic clear_events(logic [8:0] bits);
+    service_word = {23'h0, bits};
     service_call(SERVICE_CLEAR_EVENTS);
   endtask
 
+  // an EVENTS read whose lane saturated bits the reference knows exactly
+  task automatic expect_saturation(logic [3:0] bits, string what);
+    check(saturation_low == bits && saturation_high == bits,
+          $sformatf("%s: the reference gives lanes %b saturated and %b possibly, expected %b", what, saturation_low,
+                    saturation_high, bits));
+    expect_read(ADDR_EVENTS, 32'h1FF, {23'h0, bits, model_events}, what);
+  endtask
+
+  // the lanes that the reference saw saturate, at least one
+  task automatic expect_some_saturation(string what);
+    check(saturation_low != '0, $sformatf("%s: no lane saturated", what));
+    $display("%s: lanes %b", what, saturation_low);
+    expect_saturation(saturation_low, what);
+  endtask
+
   task automatic poll_status(logic [13:0] addr, logic [31:0] mask, logic [31:0] expected, int limit, int gap,
                              string what, output logic [31:0] data);
     service_addr = addr;
@@ -2204,6 +2377,11 @@
     $display("workload: %0d results over %0d cycles, %0d frame strobes", stretch_results, stretch_cycles,
              strobe_count);
     check(stretch_results == 4 * stretch_cycles, "every result of the workload checked");
+    $display("workload: limited results %0d %0d %0d %0d on lanes 0 to 3, the last in cycles %0d %0d %0d %0d",
+             limited_count[0], limited_count[1], limited_count[2], limited_count[3], last_limited[0], last_limited[1],
+             last_limited[2], last_limited[3]);
+    check(saturation_low == saturation_high, "lane saturated bits settled after the workload");
+    expect_read(ADDR_EVENTS, 32'h1E0, {23'h0, saturation_low, 5'h0}, "lane saturated bits after the workload");
   endtask
 
   // every term of every lane non-zero over a stretch of samples, and cubes and cross products of both signs
@@ -2252,8 +2430,10 @@
     latency = measure_latency(cycle - 64, cycle - 1);
     $display("FIGURE latency_cycles %0d", latency);
     check(latency == 5, $sformatf("latency %0d cycles in bypass, expected 5", latency));
+    clear_events(9'h1E0);
     source = SOURCE_FULL_SCALE;
     wait_cycles(300);
+    expect_read(ADDR_EVENTS, 32'h1E0, 32'h0, "no lane saturated by full-scale samples in bypass");
     check(full_scale_high > 0 && full_scale_low > 0,
           $sformatf("full-scale samples in bypass gave 8188 %0d times and -8192 %0d times", full_scale_high,
                     full_scale_low));
@@ -2296,6 +2476,161 @@
     check_terms_exercised(first, cycle - 6);
     source = SOURCE_RANDOM;
     wait_cycles(20);
+
+    // lane saturated bits, with every coefficient at 511 and quiet samples
+    swap_profile(6);
+    source = SOURCE_QUIET;
+    wait_cycles(20);
+    check_single_saturations();
+    check_clear_against_raise();
+    check_short_resets();
+    source = SOURCE_RANDOM;
+    wait_cycles(20);
+  endtask
+
+  // lane saturated bits
+
+  // one sample of 2047 on a lane, whose result reaches the ports in cycle port
+  task automatic place_spike(int lane, int port);
+    for (int n = 0; n < 4; n++)
+      spike_counts[n] = limited_count[n];
+    spike_lane = lane;
+    spike_cycle = port - 5;
+  endtask
+
+  // exactly one limited result, on the lane and in the cycle placed
+  task automatic check_spike();
+    int port;
+    port = spike_cycle + 5;
+    wait_until_cycle(port + 1);
+    for (int n = 0; n < 4; n++)
+      check(limited_count[n] == spike_counts[n] + (n == spike_lane ? 1 : 0),
+            $sformatf("%0d limited results on lane %0d around a sample of 2047 on lane %0d", limited_count[n] -
+                      spike_counts[n], n, spike_lane));
+    check(last_limited[spike_lane] == port,
+          $sformatf("limited result of lane %0d in cycle %0d, placed in %0d", spike_lane, last_limited[spike_lane],
+                    port));
+    spike_cycle = -1;
+  endtask
+
+  // Each lane saturates alone for one cycle with the bus idle and no other event, and the read starts after
+  // the result has left the ports. Ones written to bits 8:5 of another register clear nothing.
+  task automatic check_single_saturations();
+    int port;
+    clear_events(9'h1FF);
+    expect_saturation(4'h0, "EVENTS cleared before single saturations");
+    for (int lane = 0; lane < 4; lane++) begin
+      wait_cycles(40);
+      port = cycle + 8;
+      place_spike(lane, port);
+      check_spike();
+      expect_read(ADDR_EVENTS, 32'h1FF, 32'(1 << (EVENT_LANE_SATURATED + lane)),
+                  $sformatf("lane %0d limited for one cycle with the bus idle", lane));
+      reg_write(ADDR_CONTROL, {23'h0, 4'hF, 3'h0, model_adapt, model_bypass});
+      expect_read(ADDR_EVENTS, 32'h1FF, 32'(1 << (EVENT_LANE_SATURATED + lane)),
+                  $sformatf("lane %0d saturated bit after a CONTROL write with bits 8:5 set", lane));
+      clear_events(9'(1 << (EVENT_LANE_SATURATED + lane)));
+      expect_read(ADDR_EVENTS, 32'h1FF, 32'h0, $sformatf("lane %0d saturated bit cleared", lane));
+    end
+  endtask
+
+  // an hclk edge at the same phase to clk as the first one taken here
+  task automatic wait_transfer_phase();
+    real fraction;
+    for (int count = 0; count < 64; count++) begin
+      @(posedge hclk);
+      fraction = $realtime / clk_period - $floor($realtime / clk_period);
+      if (transfer_phase < 0.0)
+        transfer_phase = fraction;
+      if (fraction > transfer_phase - 0.001 && fraction < transfer_phase + 0.001)
+        return;
+    end
+    abort("no hclk edge at the phase of the timed transfers");
+  endtask
+
+  // An EVENTS access presented one hclk cycle after an edge at the calibrated phase, from an idle handshake, is
+  // taken on clk a fixed number of cycles after that edge. The saturating sample's result reaches the ports
+  // offset cycles after it.
+  task automatic timed_events_access(logic write, int lane, int offset, output logic [31:0] data);
+    int index;
+    if (offset < 7)
+      abort("a timed saturating sample must lie after the hclk edge");
+    wait_cycles(40);
+    wait_transfer_phase();
+    place_spike(lane, cycle + offset);
+    clear_transfers();
+    index = add_transfer(NONSEQ, 1'b1, write, ADDR_EVENTS, WORD, 32'(1 << (EVENT_LANE_SATURATED + lane)));
+    #(hclk_period * 0.1);
+    bus_run();
+    check(transfer_error[index] === 1'b0, "timed EVENTS access answered ERROR");
+    data = transfer_rdata[index];
+    check_spike();
+  endtask
+
+  // Reads place the clk cycle of the access, since a read sees a raise from the cycle after the limited
+  // result. A write is taken in the same cycle as a read presented alike, and its clear must lose against a
+  // raise in that cycle and win against one a cycle earlier.
+  task automatic check_clear_against_raise();
+    logic [31:0] data;
+    int lane;
+    int last_seen;
+    int first_missed;
+    bit ordered;
+    string outcome;
+    last_seen = -1;
+    first_missed = -1;
+    ordered = 1'b1;
+    for (int offset = 8; offset <= 26; offset++) begin
+      lane = offset % 4;
+      timed_events_access(1'b0, lane, offset, data);
+      if (data[EVENT_LANE_SATURATED + lane] === 1'b1) begin
+        ordered = ordered && first_missed < 0;
+        last_seen = offset;
+      end else if (first_missed < 0) begin
+        first_missed = offset;
+      end
+      clear_events(9'(1 << (EVENT_LANE_SATURATED + lane)));
+    end
+    check(ordered && last_seen >= 8 && first_missed == last_seen + 1,
+          $sformatf("timed EVENTS reads saw raises up to offset %0d and missed from %0d", last_seen, first_missed));
+    if (first_missed < 0)
+      return;
+
+    outcome = "";
+    for (int offset = first_missed - 3; offset <= first_missed + 3; offset++) begin
+      lane = offset % 4;
+      timed_events_access(1'b1, lane, offset, data);
+      wait_cycles(10);
+      reg_read(ADDR_EVENTS, data);
+      check(data[EVENT_LANE_SATURATED + lane] === (offset >= first_missed),
+            $sformatf("lane %0d raised %0d cycles from the cycle of a clear: bit reads %b, expected %b", lane,
+                      offset - first_missed, data[EVENT_LANE_SATURATED + lane], offset >= first_missed));
+      outcome = {outcome, $sformatf(" %0d:%b", offset - first_missed, data[EVENT_LANE_SATURATED + lane])};
+      clear_events(9'(1 << (EVENT_LANE_SATURATED + lane)));
+    end
+    $display("timed EVENTS accesses taken on clk %0d cycles after the hclk edge; raise against clear, kept:%s",
+             first_missed, outcome);
+  endtask
+
+  // One-cycle pulses of rst_n around a limited result. The reset clears the bits and the coefficients, so no
+  // bit may be set after it, wherever the result falls.
+  task automatic check_short_resets();
+    int start;
+    for (int offset = 0; offset <= 6; offset++) begin
+      swap_profile(6);
+      wait_cycles(20);
+      start = cycle + 8;
+      place_spike(offset % 4, start + offset);
+      wait_until_cycle(start);
+      assert_compute_reset();
+      @(posedge clk);
+      #(clk_period * 0.5);
+      release_compute_reset();
+      wait_cycles(10);
+      spike_cycle = -1;
+      wait_compute_release();
+      expect_saturation(4'h0, $sformatf("a one-cycle rst_n %0d cycles before a limited result", offset));
+    end
   endtask
 
   // rst_n alone in mid-traffic, the first access after it, and rst_n during bank writes
@@ -2321,6 +2656,7 @@
     swap_profile(8);
     write_control(1'b0, 1'b1);
     wait_cycles(100);
+    expect_some_saturation("lanes saturated before rst_n");
 
     // reads in flight while rst_n acts
     fork
@@ -3132,7 +3468,7 @@
     register_expected[4] = {18'h0, 6'(captured), 3'b000, 5'b11001};
     register_expected[5] = 32'(shift);
     register_expected[6] = est_status(1, 1'b1, 1'b0);
-    register_expected[7] = 32'h0E;
+    register_expected[7] = {23'h0, saturation_low, 5'h0E};
   endtask
 
   // a skipped block, then strobes that find the loader busy
@@ -3181,7 +3517,7 @@
     register_expected[4] = {18'h0, 6'(captured), 3'b000, 5'b00001};
     register_expected[5] = 32'(shift);
     register_expected[6] = est_status(0, 1'b0, 1'b1);
-    register_expected[7] = 32'h05;
+    register_expected[7] = {23'h0, saturation_low, 5'h05};
   endtask
 
   // every register after power-up, hresetn alone, rst_n alone and both, the first read presented in the first
@@ -3200,6 +3536,7 @@
 
     // hresetn alone keeps every register
     prepare_stepped(21, 31, 30, 45);
+    expect_saturation(4'hF, "lanes saturated before hresetn");
     read_registers("before hresetn");
     clear_transfers();
     bus_reset_item = add_transfer(IDLE, 1'b1, 1'b0, ADDR_ID, WORD, 32'h0);
@@ -3213,7 +3550,12 @@
     $display("hresetn alone: the read presented in the first cycle after the release waited %0d hclk cycles",
              transfer_waits[1]);
 
-    // rst_n alone, released just before the hclk edge that takes the first read
+    // rst_n alone while the lanes saturate, released just before the hclk edge that takes the first read
+    write_control(1'b0, 1'b1);
+    request_strobe();
+    clear_events(9'h1E0);
+    wait_cycles(150);
+    expect_some_saturation("lanes saturating when rst_n asserts");
     @(posedge clk);
     #(clk_period * 0.37);
     assert_compute_reset();
@@ -3234,6 +3576,7 @@
 
     // both resets, from other values
     prepare_skipped(10, 12, 17, 26);
+    check(saturation_low == saturation_high, "lane saturated bits settled before rst_n and hresetn");
     read_registers("before rst_n and hresetn");
     clear_transfers();
     bus_reset_item = add_transfer(IDLE, 1'b1, 1'b0, ADDR_ID, WORD, 32'h0);
@@ -3274,6 +3617,13 @@
     for (int c = 0; c < HISTORY; c++) begin
       set_history[c] = 0;
       vector_of_cycle[c] = -1;
+      saturation_low_history[c] = '0;
+      saturation_high_history[c] = '0;
+    end
+    for (int lane = 0; lane < 4; lane++) begin
+      limited_count[lane] = 0;
+      last_limited[lane] = -1;
+      spike_counts[lane] = 0;
     end
     for (int lane = 0; lane < 4; lane++) begin
       held_sample[lane] = 0;
diff -ruN -x __pycache__ a/tb/nlc_tb_pkg.sv b/tb/nlc_tb_pkg.sv
--- a/tb/nlc_tb_pkg.sv
+++ b/tb/nlc_tb_pkg.sv
@@ -28,6 +28,7 @@
   localparam int EVENT_BYPASS_IN_CAPTURE = 2;
   localparam int EVENT_UNCLEAN_CAPTURE   = 3;
   localparam int EVENT_RELOAD_CANCELLED  = 4;
+  localparam int EVENT_LANE_SATURATED    = 5;
 
   function automatic longint rnd(longint value, int shift);
     return (value + (longint'(1) <<< (shift - 1))) >>> shift;
@@ -75,10 +76,10 @@
     return int'(rnd(longint'(term_value) * coefficient, 13));
   endfunction
 
-  // coefficients c0 to c7, unused ones ignored
-  function automatic int lane_result(int depth, bit bypass, int x0, int x1, int x2,
-                                     int c0, int c1, int c2, int c3,
-                                     int c4, int c5, int c6, int c7);
+  // sum before the result is limited; coefficients c0 to c7, unused ones ignored
+  function automatic longint lane_total(int depth, bit bypass, int x0, int x1, int x2,
+                                        int c0, int c1, int c2, int c3,
+                                        int c4, int c5, int c6, int c7);
     longint sum;
     int coefficient [8];
     coefficient[0] = c0;
@@ -94,7 +95,18 @@
       for (int k = 0; k < term_count(depth); k++)
         sum += longint'(weighted(term(depth, k, x0, x1, x2), coefficient[k]));
     end
-    return int'(sat(sum, 14));
+    return sum;
+  endfunction
+
+  function automatic int lane_result(int depth, bit bypass, int x0, int x1, int x2,
+                                     int c0, int c1, int c2, int c3,
+                                     int c4, int c5, int c6, int c7);
+    return int'(sat(lane_total(depth, bypass, x0, x1, x2, c0, c1, c2, c3, c4, c5, c6, c7), 14));
+  endfunction
+
+  // the sum unit limits its result
+  function automatic bit overflow(longint total);
+    return total != sat(total, 14);
   endfunction
 
   // bank layout
