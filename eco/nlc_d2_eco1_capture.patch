diff -ruN a/rtl/nlc.v b/rtl/nlc.v
--- a/rtl/nlc.v	2026-12-22 18:24:42.340349429 +0000
+++ b/rtl/nlc.v	2026-12-22 18:24:42.347528683 +0000
@@ -188,6 +188,7 @@
   wire shadow_write;
   wire shadow_row;
   wire swap_event;
+  wire [5:0] strobe_profile;
   wire active_clean_next;
   wire [1:0] shadow_lane;
   wire [63:0] shadow_data;
@@ -223,6 +224,7 @@
     .shadow_data               (shadow_data),
     .swap                      (swap),
     .swap_event                (swap_event),
+    .strobe_profile            (strobe_profile),
     .active_clean_next         (active_clean_next),
     .active_profile            (active_profile),
     .active_clean              (active_clean),
@@ -283,7 +285,7 @@
     .strobe_s0               (strobe_s0),
     .swap_event              (swap_event),
     .active_clean_next       (active_clean_next),
-    .active_profile          (active_profile),
+    .strobe_profile          (strobe_profile),
     .bypass                  (bypass),
     .capture_arm             (capture_arm),
     .estimator_busy          (estimator_busy),
diff -ruN a/rtl/nlc_capture.v b/rtl/nlc_capture.v
--- a/rtl/nlc_capture.v	2026-12-22 18:24:42.339535124 +0000
+++ b/rtl/nlc_capture.v	2026-12-22 18:24:42.346794428 +0000
@@ -10,7 +10,7 @@
   input  wire         strobe_s0,
   input  wire         swap_event,
   input  wire         active_clean_next,
-  input  wire [5:0]   active_profile,
+  input  wire [5:0]   strobe_profile,
   input  wire         bypass,
   input  wire         capture_arm,
   input  wire         estimator_busy,
@@ -44,11 +44,14 @@
   reg        bypass_seen;
   reg        unclean_seen;
 
-  wire start        = strobe_s0 & capture_armed & ~capture_running & ~capture_done & ~estimator_busy;
-  wire lead_in      = count[9];
-  wire last         = capture_running & ~lead_in & (&count[8:0]);
-  wire ram_write    = capture_running & ~lead_in & count[0];
-  wire take_profile = capture_running & lead_in & ~count[0] & count[1];
+  wire start     = strobe_s0 & capture_armed & ~capture_running & ~capture_done & ~estimator_busy;
+  wire lead_in   = count[9];
+  wire last      = capture_running & ~lead_in & (&count[8:0]);
+  wire ram_write = capture_running & ~lead_in & count[0];
+
+  // only an arm that sets armed clears complete; an arm while armed is
+  // ignored
+  wire arm_taken = capture_arm & ~capture_armed;
 
   // a strobe from capture cycle 512 on corrects only later samples
   wire after_block = ~lead_in & (&count[8:2]);
@@ -81,7 +84,7 @@
         capture_running <= 1'b0;
       end
 
-      if (capture_arm) begin
+      if (arm_taken) begin
         capture_complete <= 1'b0;
       end else if (last) begin
         capture_complete <= 1'b1;
@@ -119,8 +122,10 @@
         unclean_seen <= unclean_seen_next;
       end
 
-      if (take_profile) begin
-        capture_profile <= active_profile;
+      // the profile is taken on the edge on which capturing rises, as the
+      // starting strobe's swap leaves it
+      if (start) begin
+        capture_profile <= strobe_profile;
       end
     end
   end
diff -ruN a/rtl/nlc_coef_bank.v b/rtl/nlc_coef_bank.v
--- a/rtl/nlc_coef_bank.v	2026-12-22 18:24:42.339625864 +0000
+++ b/rtl/nlc_coef_bank.v	2026-12-22 18:24:42.346899996 +0000
@@ -34,6 +34,7 @@
   output reg  [3:0]  swap,
 
   output wire        swap_event,
+  output wire [5:0]  strobe_profile,
   output wire        active_clean_next,
   output reg  [5:0]  active_profile,
   output reg         active_clean,
@@ -108,6 +109,11 @@
   assign swap_event        = strobe_s0 & pending & ~swapping & ~profile_next_write;
   assign event_strobe_busy = strobe_s0 & (loading | profile_next_write);
 
+  // the active profile as a strobe in this cycle finds it, after its own swap
+  // or the swap of the strobe before, which reaches active_profile a cycle
+  // later
+  assign strobe_profile = (swap_event | swapping) ? loaded_profile : active_profile;
+
   always @(posedge clk) begin
     if (reset) begin
       strobe_s0 <= 1'b0;
