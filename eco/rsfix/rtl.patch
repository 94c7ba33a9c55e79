diff -ruN clean/rtl/history.v edit/rtl/history.v
--- clean/rtl/history.v	2026-12-24 10:43:07.299692905 +0000
+++ edit/rtl/history.v	2026-12-24 10:43:07.304678417 +0000
@@ -57,8 +57,9 @@
       window_ready <= 1'b0;
       window_index <= 5'd0;
     end else begin
-      ready_delay <= {ready_delay[0], window_end & collecting};
-      window_ready <= ready_delay[1];
+      // A run start drops a window end that is still on its way to the engine
+      ready_delay <= {ready_delay[0], window_end & collecting} & {2{~run_start}};
+      window_ready <= ready_delay[1] & ~run_start;
       if (ready_delay[1]) begin
         window_index <= ready_window;
       end
diff -ruN clean/rtl/pm_engine.v edit/rtl/pm_engine.v
--- clean/rtl/pm_engine.v	2026-12-24 10:43:07.299861691 +0000
+++ edit/rtl/pm_engine.v	2026-12-24 10:43:07.304839278 +0000
@@ -95,6 +95,10 @@
   wire side = group[2];
   wire [1:0] quarter = group[1:0];
 
+  // A run start drops the window in flight. Steps from history reads that were
+  // already issued, and rows already in the best pipeline, are not used.
+  wire live = busy & ~run_start;
+
   wire last_step = step & (step_count == 7'd99);
   wire swap_start = busy & (slot == 4'd0);
   wire [3:0] done_slot = 4'd11;
@@ -460,7 +464,7 @@
       product_valid <= pair_valid;
       sum_valid <= product_valid;
       term_valid <= sum_valid;
-      step <= term_valid;
+      step <= term_valid & live;
     end
   end
 
@@ -694,8 +698,8 @@
       run_open <= 1'b0;
       best_valid <= 1'b0;
     end else begin
-      best_valid <= side_complete;
-      if (run_start) begin
+      best_valid <= side_complete & live;
+      if (!live) begin
         run_open <= 1'b0;
       end else if (side_complete) begin
         run_open <= 1'b0;
