diff -ruN clean/rtl/cmd_dec.v edit/rtl/cmd_dec.v
--- clean/rtl/cmd_dec.v	2026-12-25 08:58:58.466091833 +0000
+++ edit/rtl/cmd_dec.v	2026-12-25 08:58:58.635287547 +0000
@@ -219,8 +219,10 @@
     wire       op_known = op_write | op_read | op_start | op_abort | op_status;
     wire       write_empty = head_word[15:8] == 8'd0;
 
-    // A START is in flight for one cycle before seq_ctrl leaves idle.
-    wire       run_busy = run_active | start_request;
+    // A START is in flight for one cycle before seq_ctrl leaves idle, and an
+    // ABORT for one cycle before it enters idle. A command parsed in that
+    // cycle sees the run as the command ahead of it leaves it.
+    wire       run_busy = (run_active & ~abort_request) | start_request;
 
     // Address decode
     wire [8:0]           target = in_write ? write_address : {1'b0, head_word[23:16]};
@@ -386,11 +388,12 @@
                 reply_header <= {PKT_READ, 8'd1, 8'd0, target[7:0]};
             else
                 reply_header <= {PKT_STATUS, 8'd7, 16'd0};
-            // A STATUS right behind a START sees the search that START begins
+            // A STATUS right behind a START sees the search that START begins,
+            // and one right behind an ABORT sees the engine idle
             if (status_ok & start_request)
                 reply_value <= {30'd0, 2'd1};
             else if (status_ok)
-                reply_value <= {8'd0, 4'd0, run_candidates, 3'd0, run_window, 6'd0, run_state};
+                reply_value <= {8'd0, 4'd0, run_candidates, 3'd0, run_window, 6'd0, run_state & {2{~abort_request}}};
             else
                 reply_value <= read_value;
         end
@@ -404,11 +407,13 @@
         .gclk        (status_clk)
     );
 
+    // Words 6 and 7 of a STATUS right behind a START are those of the run
+    // that START begins, which clears them
     always @(posedge status_clk or negedge rst_n) begin
         if (!rst_n)
             reply_status <= 192'd0;
         else
-            reply_status <= {16'd0, pm_cycles, dwell_count, cmd_errors, drop_count, gap_count, sample_count};
+            reply_status <= {16'd0, pm_cycles & {16{~start_request}}, dwell_count & {32{~start_request}}, cmd_errors, drop_count, gap_count, sample_count};
     end
 
     assign pkt_words = {reply_status, reply_value, reply_header};
diff -ruN clean/rtl/seq_ctrl.v edit/rtl/seq_ctrl.v
--- clean/rtl/seq_ctrl.v	2026-12-25 08:58:58.466204374 +0000
+++ edit/rtl/seq_ctrl.v	2026-12-25 10:08:58.860129413 +0000
@@ -117,7 +117,7 @@
         end else begin
             if (begin_collect)
                 run_candidates <= cand_count;
-            if (collecting & window_ready)
+            if (collecting & window_ready & ~abort_run)
                 run_window <= ready_index + 5'd1;
         end
     end
@@ -162,7 +162,9 @@
     wire sample_clk;
     wire gap_clk;
     wire dwell_clk;
-    wire count_dwell = run_active & select_done;
+    // A STATUS right behind an ABORT reads the run as stopped, so neither a
+    // window nor a dwell is counted in the cycle in which the ABORT acts
+    wire count_dwell = run_active & select_done & ~abort_run;
 
     clk_gate u_sample_gate (
         .clk         (clk),
