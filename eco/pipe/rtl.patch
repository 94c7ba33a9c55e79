diff -ruN clean/rtl/detector.v edit/rtl/detector.v
--- clean/rtl/detector.v	2026-12-25 15:32:26.984310736 +0000
+++ edit/rtl/detector.v	2026-12-25 15:32:31.739743802 +0000
@@ -126,6 +126,9 @@
 `endif
 
   // Dump, epoch and dwell numbering
+  // closing_index and closing_epoch are written as the closing word enters
+  // the power pipeline, and a run start empties that pipeline, so a scan
+  // always reads those of a dwell of its own run.
   reg [15:0] epoch;
   reg [6:0] dump_count;
   reg [6:0] dwell_position;
@@ -270,11 +273,13 @@
     end
   endgenerate
 
+  // A run start empties the pipeline, as it empties the queue below, so that
+  // no word of the old run is summed, queued or closes a dwell after it.
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       power_valid <= 5'd0;
     end else begin
-      power_valid <= {power_valid[3:0], word_in & counts & ~run_start};
+      power_valid <= {power_valid[3:0], word_in & counts} & {5{~run_start}};
     end
   end
 
