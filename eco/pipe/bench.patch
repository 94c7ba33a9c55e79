diff -ruN clean/tb/e5acq_tb.sv edit/tb/e5acq_tb.sv
--- clean/tb/e5acq_tb.sv	2026-12-25 15:32:26.985449411 +0000
+++ edit/tb/e5acq_tb.sv	2026-12-25 15:34:43.569704169 +0000
@@ -3102,6 +3102,143 @@
     abort_at_scan_end();
   endtask
 
+  // Run starts around the close of dwell 0. The restart case has dwell 1, so dwell 0 closes with
+  // the dump of hypothesis H - 1 that run sample search_offset + epoch start 1 + H - 1 completes,
+  // and that dump reaches the detector N_LANES + 33 or 34 cycles after the adc_clk edge that takes
+  // the sample. Each point starts a run of the first stream that ends with that sample, and starts
+  // the next run at the given offset from the dump's arrival at N_LANES + 33 cycles, by ABORT and
+  // START (gap 1 to 3 cycles between their actions) or by an ADC reset (gap 0). The new run is
+  // the second stream's, so that the old dwell's sums differ from the new. Up to offset 8 the run
+  // start comes before the old dwell's sums are written, so the old run scans nothing. The new run
+  // must stay in search with no candidates until its own dwell 0 closes, give no DWELL packet
+  // before that, and report as the second stream's run from idle.
+  localparam int CLOSE_ARRIVAL = 33;
+
+  int close_first = -2;
+  int close_last = 8;
+
+  task automatic start_at_close_point(input int gap, input int offset);
+    int mark;
+    int p_event;
+    int p_end;
+    int code;
+    int closing;
+    int reports;
+    int early;
+    longint arrival;
+    longint at;
+    longint new_close;
+    longint deadline;
+    logic [31:0] earlier [1:7];
+    string label;
+    code = (gap == 0) ? 1 : 2;
+    label = (gap == 0) ? $sformatf("ADC reset at offset %0d from the closing dump", offset) :
+            $sformatf("ABORT and START %0d cycles apart, run start at offset %0d from the closing dump", gap, offset);
+    closing = int'(config_value(8'h04)) + int'(epoch_start(int'(config_value(8'h05)))) + hypotheses - 1;
+
+    // The old run, its stream ending with the closing sample
+    start_run(0, mark);
+    stream_len = closing + 1;
+    wait_sample(closing - 200);
+    get_status();
+    for (int i = 1; i <= 7; i++)
+      earlier[i] = status_word[i];
+    watched_cycle = -1;
+    watched_sample = closing;
+    deadline = cycle + 40000;
+    while (watched_cycle < 0 && cycle < deadline)
+      tick();
+    if (watched_cycle < 0) begin
+      fail($sformatf("%s: closing sample %0d never taken", label, closing));
+      return;
+    end
+    arrival = watched_cycle + longint'(hypotheses / 5 + CLOSE_ARRIVAL);
+    at = arrival + longint'(offset);
+
+    // The run start
+    if (gap == 0) begin
+      if (cycle >= at - GAP_LEAD)
+        fail($sformatf("bench timing: %s: ADC reset placed for cycle %0d at cycle %0d", label, at - GAP_LEAD, cycle));
+      else
+        tick(int'(at - GAP_LEAD - cycle));
+      adc_rst_n = 1'b0;
+      repeat (2) @(posedge adc_clk);
+      #(ADC_PERIOD_NS / 2.0);
+      adc_rst_n = 1'b1;
+      repeat (12) @(posedge adc_clk);
+      start_stream(1);
+      tick();
+    end
+    else begin
+      if (cycle >= at - START_ACTS - gap)
+        fail($sformatf("bench timing: %s: ABORT placed for cycle %0d at cycle %0d", label, at - START_ACTS - gap, cycle));
+      else
+        tick(int'(at - START_ACTS - gap - cycle));
+      cmd_pair(C_ABORT, C_START, gap - 1, label);
+      if (cycle - 1 != at - START_ACTS)
+        fail($sformatf("bench timing: %s: START accepted at cycle %0d, placed for %0d", label, cycle - 1, at - START_ACTS));
+      start_stream(1);
+    end
+    wait_event_within(code, mark, label, p_event);
+    if (p_event < 0)
+      return;
+    check(count_type(T_EVENT, mark, rx_count) == 1,
+          $sformatf("%s: one EVENT code %0d (%0d EVENT)", label, code, count_type(T_EVENT, mark, rx_count)));
+    compare_packets({label, ", old run"}, 0, mark, p_event, PREFIX);
+
+    // A scan of the old dwell would have selected by now, and the new run's own dwell 0 has not closed
+    if (cycle < at + 1000)
+      tick(int'(at + 1000 - cycle));
+    if (stream_idx > closing)
+      fail($sformatf("bench timing: %s: STATUS after the new run's closing sample", label));
+    get_status();
+    check(status_word[1] == 32'h1 && status_word[6] == ((gap == 0) ? earlier[6] : 32'd0),
+          $sformatf("%s: the new run searches with no candidates and no dwell counted (word 1 %h, word 6 %0d, expected %0d)",
+                    label, status_word[1], status_word[6], (gap == 0) ? earlier[6] : 32'd0));
+
+    // The new run's own dwell 0, from its closing sample on
+    watched_cycle = -1;
+    watched_sample = closing;
+    while (watched_cycle < 0 && !stream_done())
+      tick();
+    new_close = watched_cycle;
+    early = count_type(T_DWELL, p_event + 1, rx_count);
+    check(early == 0, $sformatf("%s: no DWELL packet before the new run's dwell 0 closes (%0d)", label, early));
+    reports = 0;
+    for (int i = 0; i < 400 && reports < hypotheses; i++) begin
+      tick(POLL_CYCLES);
+      reports = dwell_reports(0, p_event + 1);
+    end
+    tick(300);
+    compare_packets({label, ", new run"}, 1, p_event + 1, rx_count, PREFIX);
+    check(count_type(T_DWELL, p_event + 1, rx_count) == hypotheses && new_close >= 0,
+          $sformatf("%s: the new run's dwell 0 reported once (%0d DWELL)", label, count_type(T_DWELL, p_event + 1, rx_count)));
+    get_status();
+    stream_on = 1'b0;
+    mark = rx_count;
+    cmd_send(C_ABORT);
+    wait_event(2, mark, 20000, p_end);
+    tick(100);
+  endtask
+
+  task automatic test_start_at_close();
+    int points;
+    load_case("restart");
+    if (sweep_full) begin
+      close_first = -6;
+      close_last = 8;
+    end
+    points = 4 * (close_last - close_first + 1);
+    power_up();
+    check_hypotheses();
+    configure();
+    watchdog_cycles = cycle + longint'(points) * 12 * longint'(int'(config_value(8'h04)) + 2 * int'(epoch_start(1))) +
+                      200000;
+    for (int gap = 0; gap <= 3; gap++)
+      for (int offset = close_first; offset <= close_last; offset++)
+        start_at_close_point(gap, offset);
+  endtask
+
   initial begin
     for (int i = 1; i <= 7; i++)
       status_word[i] = '0;
@@ -3122,6 +3259,7 @@
       "candidates": test_candidates();
       "fullscale", "max_epoch", "stale": test_case(test_name);
       "abort_start": test_abort_start();
+      "start_at_close": test_start_at_close();
       default: begin
         $display("FAIL unknown test %s", test_name);
         finish_fail();
@@ -3130,9 +3268,12 @@
     if (point_kind.size() > 0)
       run_points(chain_name);
 
-    // Sign-off takes at most twelve runs, so the commands run also holds abort_start
+    // Sign-off takes at most twelve runs, so the commands run also holds abort_start, and the
+    // adc_reset run start_at_close
     if (test_name == "commands")
       test_abort_start();
+    if (test_name == "adc_reset")
+      test_start_at_close();
     finish_test();
   end
 
