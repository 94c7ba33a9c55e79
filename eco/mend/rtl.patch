diff -ruN clean/rtl/detector.v edit/rtl/detector.v
--- clean/rtl/detector.v	2026-12-25 02:39:35.071723500 +0000
+++ edit/rtl/detector.v	2026-12-25 02:39:40.543114031 +0000
@@ -12,6 +12,7 @@
   input run_start,
   input run_active,
   input collecting,
+  input collected,
   input [6:0] dwell,
   input [31:0] det_threshold,
   // Bits 7 to 2 of debug are not read here
@@ -607,7 +608,7 @@
     if (!rst_n) begin
       trace_hit <= 1'b0;
     end else begin
-      trace_hit <= completes & ~run_start & debug[1] & (dump_tag == debug[14:8]);
+      trace_hit <= completes & ~run_start & ~collected & debug[1] & (dump_tag == debug[14:8]);
     end
   end
 
diff -ruN clean/rtl/e5acq.v edit/rtl/e5acq.v
--- clean/rtl/e5acq.v	2026-12-25 02:39:35.071797008 +0000
+++ edit/rtl/e5acq.v	2026-12-25 02:39:40.543392193 +0000
@@ -113,6 +113,7 @@
     wire         run_start;
     wire         run_active;
     wire         collecting;
+    wire         collected;
     wire         start_request;
     wire         abort_request;
 
@@ -329,6 +330,7 @@
         .run_start         (run_start),
         .run_active        (run_active),
         .collecting        (collecting),
+        .collected         (collected),
         .dwell             (dwell),
         .det_threshold     (det_threshold),
         .debug             (debug),
@@ -509,6 +511,7 @@
         .run_start      (run_start),
         .run_active     (run_active),
         .collecting     (collecting),
+        .collected      (collected),
         .pkt_valid      (event_valid),
         .pkt_words      (event_words),
         .pkt_length     (event_length),
diff -ruN clean/rtl/seq_ctrl.v edit/rtl/seq_ctrl.v
--- clean/rtl/seq_ctrl.v	2026-12-25 02:39:35.071269158 +0000
+++ edit/rtl/seq_ctrl.v	2026-12-25 02:39:43.515509676 +0000
@@ -30,6 +30,7 @@
     output wire         run_start,
     output wire         run_active,
     output wire         collecting,
+    output wire         collected,
 
     output reg          pkt_valid,
     output wire [255:0] pkt_words,
@@ -64,6 +65,11 @@
     assign collecting = state == COLLECT;
     assign run_state = state;
 
+    // Every window of the run has been taken up, so later dumps are not
+    // collected. It follows the last window's end by four cycles, far less
+    // than the gap between two epochs' dumps.
+    assign collected = collecting & (run_window == windows);
+
     // Every gate with reset flops behind it also opens during reset. The flops
     // then take their reset value on a clock edge as well, which a simulator
     // needs when the reset never shows it a falling edge.
diff -ruN clean/rtl/smp_fifo.v edit/rtl/smp_fifo.v
--- clean/rtl/smp_fifo.v	2026-12-25 02:39:35.071402538 +0000
+++ edit/rtl/smp_fifo.v	2026-12-25 02:39:40.543608488 +0000
@@ -92,8 +92,16 @@
     reg  [4:0] read_binary;
     reg        gap_pending;
 
+    // The write side leaves a hold only when three successive synchronized
+    // samples show its release. A release that a short core reset takes back
+    // has then either reached the acknowledge before the read side samples it
+    // again, or never moves the pointer, so the acknowledge that the read side
+    // sees after its reset always answers its own hold.
+    reg  [1:0] release_seen;
+
+    wire write_hold = core_hold | ~release_seen[0] | ~release_seen[1];
     wire full = (write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]});
-    wire write = capture_valid & ~core_hold & ~full;
+    wire write = capture_valid & ~write_hold & ~full;
     wire [4:0] write_next = write_binary + 5'd1;
 
     always @(posedge adc_clk or negedge adc_rst_n) begin
@@ -103,10 +111,12 @@
             gap_pending <= 1'b0;
             write_ack <= 1'b0;
             write_alive <= 1'b0;
+            release_seen <= 2'b00;
         end else begin
             write_alive <= 1'b1;
             write_ack <= core_hold;
-            if (core_hold) begin
+            release_seen <= {release_seen[0], ~core_hold};
+            if (write_hold) begin
                 write_binary <= 5'd0;
                 write_gray <= 5'd0;
                 gap_pending <= 1'b0;
