Release 1.3's testbench patch, applied to 1.3's copy after the patches of
1.1 and 1.2. It changes only the search in the run `bypass` for the hclk
edge at which the timed EVENTS accesses start. 1.2's search looked at most
64 hclk edges for an edge at the clk phase of the first one, within a
thousandth of the clk period as set, not as run. With clk at 0.909 ns, which
runs at 0.910 ns on the simulator's 1 ps grid, and hclk at 2.5 ns, that
phase recurs only every 91 hclk edges, so the run aborted before it judged
the design. The search now takes the phase as the time from the last rising
clk edge in grid steps, and derives its bound from the two periods as they
run: the phases of hclk edges recur every clk / gcd(clk, hclk) edges, so it
finds the edge at any clk period on the grid and any hclk phase, and aborts
with its message where none lies within that bound. No check, expected
value, tolerance of a check, run list or watchdog changes.

--- a/tb/nlc_tb.sv
+++ b/tb/nlc_tb.sv
@@ -186,7 +186,23 @@
   int spike_cycle = -1;
   int spike_lane = 0;
   int spike_counts [4];
-  real transfer_phase = -1.0;
+  longint transfer_phase = -1;
+  // the last two rising clk edges, in steps of the simulator's 1 ps grid, for the phase of the timed accesses
+  longint clk_rise_last = -1;
+  longint clk_rise_before = -1;
+  bit transfer_bound_shown = 1'b0;
+
+  // the time now in grid steps, through a real variable, which the simulator needs to keep the fraction
+  function automatic longint grid_now();
+    real now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  always @(posedge clk) begin
+    clk_rise_before = clk_rise_last;
+    clk_rise_last = grid_now();
+  end
 
   // bypass as seen at the result ports
   bit bypass_before = 1'b0;
@@ -2534,18 +2550,55 @@
     end
   endtask
 
-  // an hclk edge at the same phase to clk as the first one taken here
+  function automatic longint grid_gcd(longint a, longint b);
+    longint r;
+    while (b != 0) begin
+      r = a % b;
+      a = b;
+      b = r;
+    end
+    return a;
+  endfunction
+
+  // An hclk edge at the same phase to clk as the first one taken here. The phase is the time from the last
+  // rising clk edge in steps of the simulator's 1 ps grid, so it is exact at any clk period on the grid. With
+  // both periods in grid steps, as the clocks run, the phases of successive hclk edges recur every
+  // clk / gcd(clk, hclk) edges, so an edge at the phase lies within that many edges of any edge or not at all.
   task automatic wait_transfer_phase();
-    real fraction;
-    for (int count = 0; count < 64; count++) begin
+    longint now;
+    longint phase;
+    longint clk_step;
+    longint hclk_step;
+    longint first;
+    longint bound;
+    bound = -1;
+    hclk_step = 0;
+    clk_step = 0;
+    first = -1;
+    for (longint count = 0; bound < 0 || count < bound; count++) begin
       @(posedge hclk);
-      fraction = $realtime / clk_period - $floor($realtime / clk_period);
-      if (transfer_phase < 0.0)
-        transfer_phase = fraction;
-      if (fraction > transfer_phase - 0.001 && fraction < transfer_phase + 0.001)
+      now = grid_now();
+      clk_step = clk_rise_last - clk_rise_before;
+      if (clk_rise_before < 0 || clk_step <= 0)
+        abort("no clk period for the phase of the timed transfers");
+      phase = (now - clk_rise_last) % clk_step;
+      if (first < 0) begin
+        first = now;
+      end else if (bound < 0) begin
+        hclk_step = now - first;
+        bound = clk_step / grid_gcd(clk_step, hclk_step);
+        if (!transfer_bound_shown)
+          $display("timed EVENTS accesses: clk %0d ps and hclk %0d ps on the grid, phase recurs every %0d hclk edges",
+                   clk_step, hclk_step, bound);
+        transfer_bound_shown = 1'b1;
+      end
+      if (transfer_phase < 0)
+        transfer_phase = phase;
+      if (phase == transfer_phase)
         return;
     end
-    abort("no hclk edge at the phase of the timed transfers");
+    abort($sformatf("no hclk edge at the phase of the timed transfers in %0d hclk edges (clk %0d ps, hclk %0d ps)",
+                    bound, clk_step, hclk_step));
   endtask
 
   // An EVENTS access presented one hclk cycle after an edge at the calibrated phase, from an idle handshake, is
