diff -ruN clean/tb/e5acq_tb.sv edit/tb/e5acq_tb.sv
--- clean/tb/e5acq_tb.sv	2026-12-25 11:52:32.383035859 +0000
+++ edit/tb/e5acq_tb.sv	2026-12-25 12:21:57.830892526 +0000
@@ -2106,8 +2106,7 @@
       end
       start_in_cycle(at - START_ACTS, label);
 
-      // A START parsed in the cycle after an ABORT still finds the run active and is refused, so
-      // one cycle is left between them
+      // One cycle is left between the ABORT and the START, which releases up to 1.4 need
       if (kind == START_TWICE) begin
         cmd_send(C_ABORT);
         tick();
@@ -2781,6 +2780,328 @@
     check(status_word[3] == 0, $sformatf("no gap (%0d)", status_word[3]));
   endtask
 
+  // Two command words taken idle + 1 cycles apart, back to back for idle 0. Each word is taken at
+  // the first cycle with cmd_ready 1, so a late cycle shows that cmd_ready was low.
+  task automatic cmd_pair(input logic [31:0] first, input logic [31:0] second, input int idle, input string label);
+    longint taken;
+    cmd_send(first);
+    taken = cycle - 1;
+    if (idle > 0)
+      tick(idle);
+    cmd_send(second);
+    check(cycle - 1 == taken + 1 + idle,
+          $sformatf("%s: words %h and %h taken in cycles %0d and %0d", label, first, second, taken, cycle - 1));
+  endtask
+
+  // No command reply may arrive after the commands of a pair
+  task automatic take_no_reply(input string label);
+    string seen = "";
+    tick(40);
+    while (reply_ptr < rx_count) begin
+      if (is_reply(rx_type[reply_ptr]))
+        seen = {seen, rx_text(reply_ptr)};
+      reply_ptr = reply_ptr + 1;
+    end
+    check(seen == "", (seen == "") ? $sformatf("%s: no reply", label) : $sformatf("%s: no reply, seen%s", label, seen));
+  endtask
+
+  // First packet and stream of the run that the next pair ends
+  int pair_run_first = 0;
+  int pair_run_stream = 0;
+
+  // ABORT and START back to back in a run in the given state. The stream stops and the FIFO drains
+  // before them, so the new run must give the model's run of the next stream from its first sample.
+  // A run that the START did not begin is started by a START of its own, so that the later phases
+  // are still reached.
+  task automatic abort_start_in_run(input int state, input int next_stream, input string label);
+    int mark;
+    int p;
+    logic [31:0] errors_before;
+    stream_on = 1'b0;
+    tick(120);
+    get_status();
+    errors_before = status_word[5];
+    check(status_word[1][1:0] == 2'(state),
+          $sformatf("%s: state %0d before the ABORT (word 1 %h, sample %0d)", label, state, status_word[1], stream_idx));
+    mark = rx_count;
+    cmd_pair(C_ABORT, C_START, 0, label);
+    take_no_reply(label);
+    wait_event(2, mark, 20000, p);
+    tick(100);
+    check(p >= 0 && count_type(T_EVENT, mark, rx_count) == 1,
+          $sformatf("%s: one EVENT code 2 (%0d EVENT)", label, count_type(T_EVENT, mark, rx_count)));
+    compare_packets(label, pair_run_stream, pair_run_first, (p >= 0) ? p : rx_count, PREFIX);
+    get_status();
+    check(status_word[5] == errors_before,
+          $sformatf("%s: cmd_errors unchanged (%0d, %0d before)", label, status_word[5], errors_before));
+    check(status_word[1] == 32'h1 && status_word[6] == 0 && status_word[7] == 0,
+          $sformatf("%s: the START begins a search (word 1 %h, words 6 and 7 %0d %0d)", label, status_word[1],
+                    status_word[6], status_word[7]));
+    if (status_word[1][1:0] == 2'd0) begin
+      $display("%s: run begun by a later START", label);
+      cmd_send(C_START);
+    end
+    pair_run_first = rx_count;
+    pair_run_stream = next_stream;
+    start_stream(next_stream);
+  endtask
+
+  // STATUS until the engine has taken up the last window, with the stream at its end
+  task automatic wait_last_window(input string label);
+    longint deadline;
+    while (!stream_done())
+      tick(POLL_CYCLES);
+    deadline = cycle + 3000;
+    get_status();
+    while (int'(status_word[1][12:8]) != int'(config_value(8'h06)) && cycle < deadline) begin
+      tick(20);
+      get_status();
+    end
+    check(int'(status_word[1][12:8]) == int'(config_value(8'h06)) && find_event(-1, pair_run_first) < 0,
+          $sformatf("%s: last window taken up and no EVENT yet (word 1 %h)", label, status_word[1]));
+  endtask
+
+  // An ABORT acts three cycles after it is accepted, in the cycle after its parse
+  localparam int ABORT_ACTS = 3;
+
+  // ABORT and STATUS back to back, the ABORT acting in cycle at. The STATUS must read idle, and
+  // its windows, candidates and word 6 must be those that a STATUS reads once the EVENT has come
+  // and the scan of dwell 0 has ended, since the engine stays idle from the ABORT on.
+  task automatic abort_status_at(input longint at, input int mark, input string label, output logic [31:0] later [1:7]);
+    int p;
+    longint deadline;
+    logic [31:0] first [1:7];
+    if (cycle > at - ABORT_ACTS)
+      fail($sformatf("bench timing: %s: ABORT placed for cycle %0d at cycle %0d", label, at - ABORT_ACTS, cycle));
+    else
+      tick(int'(at - ABORT_ACTS - cycle));
+    cmd_pair(C_ABORT, C_STATUS, 0, label);
+    if (cycle - 2 != at - ABORT_ACTS)
+      fail($sformatf("bench timing: %s: ABORT accepted at cycle %0d, placed for %0d", label, cycle - 2, at - ABORT_ACTS));
+    stream_on = 1'b0;
+    take_status();
+    first = status_word;
+    wait_event(2, mark, 20000, p);
+    deadline = cycle + 5000;
+    while (dwell_reports(0, mark) < hypotheses && cycle < deadline)
+      tick(POLL_CYCLES);
+    tick(100);
+    get_status();
+    later = status_word;
+    check(first[1][1:0] == 2'd0, $sformatf("%s: STATUS reads idle (word 1 %h)", label, first[1]));
+    check(first[1][12:8] == later[1][12:8] && first[1][19:16] == later[1][19:16] && first[6] == later[6],
+          $sformatf("%s: windows, candidates and word 6 as after the EVENT (word 1 %h, word 6 %0d, after the EVENT %h, %0d)",
+                    label, first[1], first[6], later[1], later[6]));
+  endtask
+
+  // Offsets of the two sweeps below, a wider range with +sweep=full
+  int handover_first = 2;
+  int handover_last = 5;
+  int scan_first = 20;
+  int scan_last = 28;
+
+  // ABORT and STATUS back to back around the cycle in which the engine takes up the run's only
+  // window, one run each. Offset k puts the ABORT's action k cycles after the window ends, and the
+  // engine takes the window up at offset 3. The first offset must leave the window uncounted and
+  // the last one must count it, so that the sweep is known to pass over the hand-over.
+  task automatic abort_at_window_handover();
+    int mark;
+    longint window_end;
+    logic [31:0] later [1:7];
+    logic [4:0] counted [$];
+    string label;
+    int last_epoch;
+    last_epoch = (exp_num[0][2] / hypotheses) * int'(config_value(8'h05)) + 101;
+    for (int offset = handover_first; offset <= handover_last; offset++) begin
+      label = $sformatf("ABORT and STATUS back to back around the window hand-over, offset %0d", offset);
+      start_run(0, mark);
+
+      // The exact wait looks at every cycle, so it begins one epoch before the window ends
+      wait_sample(int'(epoch_start(last_epoch - 1)));
+      first_window_end(label, window_end);
+      abort_status_at(window_end + longint'(offset), mark, label, later);
+      counted.push_back(later[1][12:8]);
+    end
+    check(counted[0] == 5'd0 && counted[$] == 5'd1,
+          $sformatf("window hand-over sweep: offset %0d reads %0d windows, offset %0d reads %0d", handover_first,
+                    counted[0], handover_last, counted[$]));
+  endtask
+
+  // ABORT and STATUS back to back around the end of the scan of dwell 0, which selects, one run
+  // each. Offset k puts the ABORT's action k cycles after the report of hypothesis H - 4 arrives,
+  // and with the link taking every word the scan ends at offset 24. The first offset must leave
+  // the dwell uncounted and the last one must count it.
+  task automatic abort_at_scan_end();
+    int mark;
+    int p;
+    logic [31:0] later [1:7];
+    logic [31:0] counted [$];
+    string label;
+    for (int offset = scan_first; offset <= scan_last; offset++) begin
+      label = $sformatf("ABORT and STATUS back to back around the end of the dwell scan, offset %0d", offset);
+      start_run(0, mark);
+      while (dwell_reports(0, mark) < hypotheses - 3 && !stream_done())
+        tick();
+      p = rx_count - 1;
+      while (p > mark && rx_type[p] != T_DWELL)
+        p = p - 1;
+      abort_status_at(rx_cycle[p] + longint'(offset), mark, label, later);
+      counted.push_back(later[6]);
+    end
+    check(counted[0] == 0 && counted[$] == 1,
+          $sformatf("dwell scan sweep: offset %0d counts %0d dwells, offset %0d counts %0d", scan_first, counted[0],
+                    scan_last, counted[$]));
+  endtask
+
+  // Commands that meet in consecutive cycles. The restart case has 128-chip epochs, dwell 1 and one
+  // window, and its streams select three candidates in dwell 0. ABORT and START back to back must
+  // end the run with EVENT code 2 and begin the next one in search, phase by phase, and each new run
+  // is the model's run of the stream sent after them. Then STATUS right behind ABORT and right
+  // behind START, and the pairs around them.
+  task automatic test_abort_start();
+    int mark;
+    int p;
+    int skipped_end;
+    logic [31:0] earlier [1:7];
+    string label;
+    load_case("restart");
+    watchdog_cycles = cycle + longint'(2 * sample_count[0] + sample_count[1]) * 6 + 200000;
+    power_up();
+    check_hypotheses();
+    configure();
+    start_run(0, mark);
+    pair_run_first = mark;
+    pair_run_stream = 0;
+
+    // Search, before dwell 0 closes
+    wait_sample(500);
+    abort_start_in_run(1, 0, "ABORT and START back to back in search");
+
+    // The epoch that collection skips, once the scan of dwell 0 has selected. The last dump of
+    // that epoch comes with run sample search_offset + epoch start 2 + H - 1.
+    while (dwell_reports(0, pair_run_first) < hypotheses && !stream_done())
+      tick();
+    skipped_end = int'(config_value(8'h04)) + int'(epoch_start(2)) + hypotheses - 1;
+    check(stream_idx <= skipped_end, $sformatf("reports of dwell 0 in by sample %0d, before the skipped epoch ends at %0d",
+                                               stream_idx, skipped_end));
+    abort_start_in_run(2, 0, "ABORT and START back to back in the skipped epoch");
+
+    // Collection of window 0
+    wait_sample(5000);
+    abort_start_in_run(2, 0, "ABORT and START back to back in collection");
+
+    // The engine working the last window, with the second stream next
+    wait_last_window("run to its last window");
+    abort_start_in_run(2, 1, "ABORT and START back to back while the engine works the last window");
+
+    // STATUS right behind ABORT in the last window reads idle with the run's windows and
+    // candidates. The engine finishes the window, whose results leave ahead of the EVENT.
+    label = "ABORT and STATUS back to back in the last window";
+    wait_last_window("second stream to its last window");
+    stream_on = 1'b0;
+    get_status();
+    for (int i = 1; i <= 7; i++)
+      earlier[i] = status_word[i];
+    check(earlier[1][1:0] == 2'd2 && earlier[1][19:16] != 4'd0 && earlier[6] == 1,
+          $sformatf("%s: collection with candidates, and word 6 counts dwell 0 of this run alone (word 1 %h, word 6 %0d)",
+                    label, earlier[1], earlier[6]));
+    mark = rx_count;
+    cmd_pair(C_ABORT, C_STATUS, 0, label);
+    take_status();
+    check(status_word[1] == {earlier[1][31:2], 2'd0},
+          $sformatf("%s: STATUS reads idle with the run's windows and candidates (word 1 %h, %h before)", label,
+                    status_word[1], earlier[1]));
+    take_no_reply(label);
+    wait_event(2, mark, 20000, p);
+    tick(100);
+    check(p >= 0 && count_type(T_EVENT, mark, rx_count) == 1,
+          $sformatf("%s: one EVENT code 2 (%0d EVENT)", label, count_type(T_EVENT, mark, rx_count)));
+    check(count_type(T_RESULT, pair_run_first, rx_count) == exp_num[1][1] &&
+          count_type(T_TRACE, pair_run_first, rx_count) == exp_num[1][3],
+          $sformatf("%s: the window finishes (%0d RESULT, %0d TRACE)", label, count_type(T_RESULT, pair_run_first, rx_count),
+                    count_type(T_TRACE, pair_run_first, rx_count)));
+    compare_packets(label, 1, pair_run_first, (p >= 0) ? p : rx_count, PREFIX);
+    get_status();
+    check(status_word[1] == {earlier[1][31:2], 2'd0} && status_word[5] == earlier[5] && status_word[6] != 0 &&
+          status_word[7] != 0,
+          $sformatf("%s: idle after the EVENT (word 1 %h, word 5 %0d, words 6 and 7 %0d %0d)", label, status_word[1],
+                    status_word[5], status_word[6], status_word[7]));
+
+    // STATUS right behind START reads words 6 and 7 of the run that START begins
+    label = "START and STATUS back to back";
+    for (int i = 1; i <= 7; i++)
+      earlier[i] = status_word[i];
+    cmd_pair(C_START, C_STATUS, 0, label);
+    take_status();
+    check(status_word[1] == 32'h1 && status_word[6] == 0 && status_word[7] == 0 && status_word[5] == earlier[5],
+          $sformatf("%s: STATUS reads a search with words 6 and 7 cleared (word 1 %h, words 6 and 7 %0d %0d, %0d before)",
+                    label, status_word[1], status_word[6], status_word[7], earlier[7]));
+    take_no_reply(label);
+
+    // The second ABORT finds the engine idle
+    label = "ABORT and ABORT back to back";
+    mark = rx_count;
+    cmd_pair(C_ABORT, C_ABORT, 0, label);
+    take_no_reply(label);
+    wait_event(2, mark, 2000, p);
+    tick(300);
+    get_status();
+    check(count_type(T_EVENT, mark, rx_count) == 1 && status_word[1][1:0] == 2'd0 && status_word[5] == earlier[5],
+          $sformatf("%s: one EVENT code 2 and idle (%0d EVENT, word 1 %h, %0d errors)", label,
+                    count_type(T_EVENT, mark, rx_count), status_word[1], status_word[5]));
+
+    // The ABORT ends the run that the START just began
+    label = "START and ABORT back to back";
+    mark = rx_count;
+    cmd_pair(C_START, C_ABORT, 0, label);
+    take_no_reply(label);
+    wait_event(2, mark, 2000, p);
+    tick(300);
+    get_status();
+    check(count_type(T_EVENT, mark, rx_count) == 1 && status_word[1][1:0] == 2'd0 && status_word[5] == earlier[5],
+          $sformatf("%s: one EVENT code 2 and idle (%0d EVENT, word 1 %h, %0d errors)", label,
+                    count_type(T_EVENT, mark, rx_count), status_word[1], status_word[5]));
+
+    // The second START finds the run that the first began
+    label = "START and START back to back";
+    cmd_pair(C_START, C_START, 0, label);
+    expect_error(8'd5, 8'h03, label);
+    take_no_reply({label, ", after the ERROR"});
+    get_status();
+    check(status_word[1] == 32'h1 && status_word[5] == earlier[5] + 1,
+          $sformatf("%s: search and one command error (word 1 %h, %0d errors, %0d before)", label, status_word[1],
+                    status_word[5], earlier[5]));
+
+    // One cycle between ABORT and START
+    label = "ABORT and START two cycles apart";
+    mark = rx_count;
+    cmd_pair(C_ABORT, C_START, 1, label);
+    take_no_reply(label);
+    wait_event(2, mark, 2000, p);
+    tick(300);
+    get_status();
+    check(count_type(T_EVENT, mark, rx_count) == 1 && status_word[1] == 32'h1 && status_word[5] == earlier[5] + 1,
+          $sformatf("%s: one EVENT code 2 and a search (%0d EVENT, word 1 %h, %0d errors)", label,
+                    count_type(T_EVENT, mark, rx_count), status_word[1], status_word[5]));
+    mark = rx_count;
+    cmd_send(C_ABORT);
+    wait_event(2, mark, 2000, p);
+    get_status();
+    check(status_word[1][1:0] == 2'd0, $sformatf("idle after the last ABORT (word 1 %h)", status_word[1]));
+
+    // ABORT and STATUS back to back as the engine takes up a window and as a scan ends
+    if (sweep_full) begin
+      handover_first = -2;
+      handover_last = 8;
+      scan_first = 4;
+      scan_last = 44;
+    end
+    watchdog_cycles = cycle + longint'(handover_last - handover_first + 2) * longint'(sample_count[0]) * 6 +
+                      longint'(scan_last - scan_first + 1) * 20000 + 200000;
+    abort_at_window_handover();
+    abort_at_scan_end();
+  endtask
+
   initial begin
     for (int i = 1; i <= 7; i++)
       status_word[i] = '0;
@@ -2800,6 +3121,7 @@
       "metrics": test_metrics();
       "candidates": test_candidates();
       "fullscale", "max_epoch", "stale": test_case(test_name);
+      "abort_start": test_abort_start();
       default: begin
         $display("FAIL unknown test %s", test_name);
         finish_fail();
@@ -2807,6 +3129,10 @@
     endcase
     if (point_kind.size() > 0)
       run_points(chain_name);
+
+    // Sign-off takes at most twelve runs, so the commands run also holds abort_start
+    if (test_name == "commands")
+      test_abort_start();
     finish_test();
   end
 
