diff --git a/rtl/cmd_dec.v b/rtl/cmd_dec.v
index d304af6..99f56b1 100644
--- a/rtl/cmd_dec.v
+++ b/rtl/cmd_dec.v
@@ -85,11 +85,11 @@ module cmd_dec #(
         end
     endfunction
 
-    // Bits [7:2] of debug are not held
+    // Bits [7:4] of debug are not held
     function [31:0] register_mask;
         input integer index;
         begin
-            register_mask = (index == 11) ? 32'h0000_7F03 : 32'hFFFF_FFFF;
+            register_mask = (index == 11) ? 32'h0000_7F0F : 32'hFFFF_FFFF;
         end
     endfunction
 
diff --git a/rtl/detector.v b/rtl/detector.v
index 3d8ed7c..fb0cacb 100644
--- a/rtl/detector.v
+++ b/rtl/detector.v
@@ -14,7 +14,7 @@ module detector #(
   input collecting,
   input [6:0] dwell,
   input [31:0] det_threshold,
-  // Bits 7 to 2 of debug are not defined
+  // Bits 7 to 2 of debug are not read here
   /* verilator lint_off UNUSEDSIGNAL */
   input [14:0] debug,
   /* verilator lint_on UNUSEDSIGNAL */
diff --git a/rtl/e5acq.v b/rtl/e5acq.v
index b2013e9..f859267 100644
--- a/rtl/e5acq.v
+++ b/rtl/e5acq.v
@@ -453,6 +453,7 @@ module e5acq #(
         .scan_en       (scan_en),
         .run_start     (run_start),
         .pm_threshold  (pm_threshold),
+        .sideband_working (debug[3:2]),
         .cand_count    (cand_count),
         .cand_tags     (cand_tags),
         .cand_sums     (cand_sums),
diff --git a/rtl/xcheck.v b/rtl/xcheck.v
index bc5dc63..991cafb 100644
--- a/rtl/xcheck.v
+++ b/rtl/xcheck.v
@@ -1,13 +1,16 @@
 // Sideband agreement and RESULT packets. The engine gives each candidate's E5a
 // best and then its E5b best, so we hold the E5a best and decide when the E5b
 // best arrives. A valid candidate is reported once a run, the first time both
-// sidebands agree on the phase and both metrics reach pm_threshold.
+// sidebands agree on the phase and both metrics reach pm_threshold. Under the
+// single-sideband rules 1 (E5a) and 2 (E5b) the chosen sideband's metric alone
+// decides, and the packet carries that sideband's phase.
 module xcheck (
   input clk,
   input rst_n,
   input scan_en,
   input run_start,
   input [15:0] pm_threshold,
+  input [1:0] sideband_working,
   input [3:0] cand_count,
   input [55:0] cand_tags,
   input [255:0] cand_sums,
@@ -41,6 +44,9 @@ module xcheck (
   end
 
   // Decision on the E5b best
+  // Under rule 1 phase_b takes the E5a phase in the same cycle, so that the
+  // RESULT carries the phase of the rule that decided, even when a START
+  // changes the rule before the packet is loaded.
   reg [7:0] reported;
   reg decide;
   reg agree;
@@ -49,16 +55,40 @@ module xcheck (
   reg sign_b;
   reg [15:0] metric_b;
 
-  wire both_pass = ($signed(metric_a) >= $signed(pm_threshold)) & ($signed(best_metric) >= $signed(pm_threshold));
+  // The working copy of the sideband rule lives in the command decoder, far
+  // from here, so we take it through one register. The decision sees a new
+  // rule from the second cycle after START.
+  reg [1:0] sideband_rule;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sideband_rule <= 2'd0;
+    end else begin
+      sideband_rule <= sideband_working;
+    end
+  end
+
+  // Sideband rule
+  // Rule 3 is taken as rule 0.
+  wire take_a = sideband_rule == 2'd1;
+  wire take_b = sideband_rule == 2'd2;
+  wire one_side = take_a | take_b;
+
+  // With one sideband the phase check compares the E5b best with itself, so
+  // that only eligibility and the chosen metric remain.
+  wire [6:0] phase_ref = one_side ? best_phase : phase_a;
+  wire pass_a = $signed(metric_a) >= $signed(pm_threshold);
+  wire pass_b = $signed(best_metric) >= $signed(pm_threshold);
+  wire both_pass = (pass_a | take_b) & (pass_b | take_a);
   wire eligible = ({1'b0, best_cand} < cand_count) & ~reported[best_cand];
 
   always @(posedge clk) begin
     if (best_valid && best_side) begin
       cand <= best_cand;
-      phase_b <= best_phase;
+      phase_b <= take_a ? phase_a : best_phase;
       sign_b <= best_sign;
       metric_b <= best_metric;
-      agree <= (best_phase == phase_a) & both_pass & eligible;
+      agree <= (best_phase == phase_ref) & both_pass & eligible;
     end
   end
 
