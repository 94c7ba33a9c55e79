diff -ruN clean/tb/e5acq_tb.sv edit/tb/e5acq_tb.sv
--- clean/tb/e5acq_tb.sv	2026-12-24 11:43:04.183997925 +0000
+++ edit/tb/e5acq_tb.sv	2026-12-24 16:41:12.445971312 +0000
@@ -110,6 +110,8 @@
   longint cycle = 0;
   longint watchdog_cycles = 2_000_000;
   int errors = 0;
+  int fail_lines = 40;
+  bit fail_stop = 1'b0;
   int checks = 0;
   int commands_failed = 0;
   bit monitor_on = 1'b0;
@@ -309,8 +311,10 @@
   // Reporting
   task automatic fail(input string message);
     errors = errors + 1;
-    if (errors <= 40)
+    if (errors <= fail_lines)
       $display("FAIL cycle %0d: %s", cycle, message);
+    if (fail_stop)
+      finish_fail();
   endtask
 
   task automatic check(input bit ok, input string message);
@@ -1548,18 +1552,19 @@
   // Rule changes at a candidate's E5b best. The target is the sideband case's candidate whose
   // RESULT carries one phase under rule 1 and another under rule 2, and the sync candidate is the
   // one before it that every rule reports. Each point aborts a run in collection once the sync
-  // RESULT is out, writes the next rule and places START against the target's E5b best. The run
-  // that START begins is the next point's run, and the last one runs to its end.
+  // RESULT is out, writes the next rule and places the run start a number of cycles before or after
+  // the target's E5b best. The run that START begins is the next point's run, and the last one
+  // runs to its end.
   int target_candidate = -1;
   int sync_candidate = -1;
   int phase_rule [1:2];
   longint best_gap = 0;
 
   // A START acts three cycles after it is accepted, and the last word of a RESULT leaves nine
-  // cycles after its E5b best arrives. START is therefore accepted one cycle less (late) or one
-  // cycle more (early) than 12 cycles before that word would leave. The late and early points are
-  // told apart by what they report, not by this figure, so a change of the latencies fails the
-  // step instead of passing it unseen.
+  // cycles after its E5b best arrives. A START accepted 12 cycles before that word would leave
+  // therefore starts the run in the cycle of the best. Points after the best must be judged in the
+  // old run and points before it in neither, so a change of the latencies fails the step instead
+  // of passing it unseen.
   localparam int START_LEAD = 12;
 
   function automatic int result_of(input int candidate, input int p_first);
@@ -1607,146 +1612,534 @@
              target_candidate, phase_rule[1], phase_rule[2], best_gap, sync_candidate);
   endtask
 
-  // One point. The phase is that of the target's RESULT after the ABORT, or -1 for none.
-  task automatic start_at_best(input int rule, input int lead, inout int mark, output int phase, output bit ahead,
-                               output int results);
-    int p_sync = -1;
-    int p_abort;
-    int p_event;
-    longint deadline;
-    longint target;
+  function automatic string phase_text(input int phase);
+    return (phase < 0) ? "none" : $sformatf("phase %0d", phase);
+  endfunction
+
+  function automatic string position_text(input int position);
+    string text;
+    if (position == 0)
+      return "in the cycle of";
+    text = $sformatf("%0d cycle", (position < 0) ? -position : position);
+    if (position != 1 && position != -1)
+      text = {text, "s"};
+    if (position < 0)
+      return {text, " after"};
+    return {text, " before"};
+  endfunction
+
+  function automatic int rule_stream(input int rule);
+    return (rule == 1) ? 0 : (rule == 2) ? 1 : 3;
+  endfunction
+
+  function automatic int results_between(input int candidate, input int p_first, input int p_last, output int phase);
+    int n = 0;
     phase = -1;
-    ahead = 1'b0;
-    results = 0;
+    for (int p = p_first; p < p_last; p++)
+      if (rx_type[p] == T_RESULT && int'(rx_word[rx_pos[p]][7:0]) == candidate) begin
+        n = n + 1;
+        phase = int'(rx_word[rx_pos[p] + 1][22:16]);
+      end
+    return n;
+  endfunction
+
+  // Run starts. Each point ends the run that is collecting with a run start (START after ABORT, or
+  // a restart after an ADC reset), and the run that this begins is the next point's run. The old
+  // run's packets up to its EVENT must be a prefix of its own stream, and every new run must give
+  // the stream of a run started from idle with the same samples. The points of a test are queued
+  // and run by one loop, so that the simulator's code for them stays small.
+  localparam int START_PLAIN = 0;
+  localparam int START_AFTER_EVENT = 1;
+  localparam int START_AFTER_STATUS = 2;
+  localparam int START_TWICE = 3;
+  localparam int RESTART = 4;
+  localparam int RESTART_AT_WINDOW_END = 5;
+
+  // What a point checks of its target candidate
+  localparam int JUDGE_NONE = 0;
+  localparam int JUDGE_TARGET = 1;
+  localparam int JUDGE_WINDOW = 2;
+  localparam int JUDGE_NO_RESULT = 3;
+
+  int point_kind [$];
+  int point_anchor [$];
+  int point_target [$];
+  int point_position [$];
+  int point_rule [$];
+  int point_judge [$];
+  string point_label [$];
+
+  // A point's run start lies position cycles before the target's E5b best, timed from the anchor's
+  // RESULT in the same run. For a restart at a window end the anchor is -1 and the position is
+  // counted from the end of the run's first window instead.
+  task automatic add_point(input int kind, input int anchor, input int target, input int position, input int rule,
+                           input int judge, input string label);
+    point_kind.push_back(kind);
+    point_anchor.push_back(anchor);
+    point_target.push_back(target);
+    point_position.push_back(position);
+    point_rule.push_back(rule);
+    point_judge.push_back(judge);
+    point_label.push_back(label);
+  endtask
+
+  int chain_first = 0;
+  int chain_stream = 0;
+  string chain_label = "";
+  int chain_gaps = 0;
+  int chain_dropped = 0;
+  int chain_dwells = 0;
+  logic [31:0] chain_status [1:7];
+  bit chain_lost = 1'b0;
+
+  // The sign-off runs place run starts around each hazard. With +sweep=full they step over every
+  // cycle of a path-metric group instead.
+  bit sweep_full = 1'b0;
+
+  // Each new run is asked for STATUS at this run sample, after the engine would have finished a
+  // window taken up at the run start, and long before the new run's first window ends
+  localparam int STATUS_SAMPLE = 2400;
+
+  // Consecutive candidates' E5b bests are this many cycles apart, measured in a run of the chain
+  longint candidate_spacing = 0;
+
+  task automatic wait_sample(input int sample);
+    while (stream_idx < sample && !stream_done())
+      tick(POLL_CYCLES);
+  endtask
+
+  // The first run of a chain starts from idle and gives the STATUS that the new runs must match
+  task automatic chain_begin(input int stream);
+    int mark;
+    start_run(0, mark);
+    chain_first = mark;
+    chain_stream = stream;
+    chain_label = "idle";
+    chain_gaps = 0;
+    chain_dropped = 0;
+    chain_dwells = 0;
+    candidate_spacing = 0;
+    wait_sample(STATUS_SAMPLE);
+    get_status();
+    for (int i = 1; i <= 7; i++)
+      chain_status[i] = status_word[i];
+  endtask
+
+  // A point that lost its run, for example to a RESULT that never came, ends that run and starts
+  // the chain again from idle, so that the points after it still run
+  task automatic chain_resync(input string label);
+    int mark;
+    $display("chain started again from idle after %s", label);
+    stream_on = 1'b0;
+    cmd_send(C_ABORT);
+    tick(12000);
+    get_status();
+    chain_gaps = int'(status_word[3] - chain_status[3]);
+    chain_dropped = int'(status_word[4] - chain_status[4]);
+    chain_dwells = 0;
+    start_run(0, mark);
+    chain_first = mark;
+    chain_label = {"a new start after ", label};
+    chain_lost = 1'b0;
+  endtask
+
+  task automatic wait_result(input int candidate, input string label, output int p);
+    longint deadline;
     deadline = cycle + longint'(sample_count[0]) * 6 + 40000;
-    while (p_sync < 0 && cycle < deadline) begin
+    p = result_of(candidate, chain_first);
+    while (p < 0 && cycle < deadline) begin
       tick(POLL_CYCLES);
-      p_sync = result_of(sync_candidate, mark);
+      p = result_of(candidate, chain_first);
     end
-    if (p_sync < 0) begin
-      fail($sformatf("no RESULT of candidate %0d before the START of rule %0d", sync_candidate, rule));
-      return;
+    if (p < 0) begin
+      fail($sformatf("%s: no RESULT of candidate %0d in the run", label, candidate));
+      chain_lost = 1'b1;
     end
+  endtask
 
-    p_abort = rx_count;
-    cmd_send(C_ABORT);
-    write_reg(8'h0B, 32'(rule << 2));
-    target = rx_cycle[p_sync] + best_gap - longint'(lead);
-    if (cycle >= target) begin
-      fail("bench timing: START placed after the E5b best");
-      return;
+  task automatic wait_event_within(input int code, input int p_first, input string label, output int p);
+    longint deadline;
+    deadline = cycle + 20000;
+    p = find_event(code, p_first);
+    while (p < 0 && cycle < deadline) begin
+      tick(POLL_CYCLES);
+      p = find_event(code, p_first);
     end
-    tick(int'(target - cycle));
-    stream_on = 1'b0;
+    if (p < 0) begin
+      fail($sformatf("%s: no EVENT code %0d within 20000 cycles", label, code));
+      chain_lost = 1'b1;
+    end
+  endtask
+
+  // START accepted in cycle at. The stream must have ended, so that the FIFO is empty at the START.
+  task automatic start_in_cycle(input longint at, input string label);
+    if (!stream_done() && stream_on)
+      fail($sformatf("bench timing: %s: samples still streaming at the START", label));
+    if (cycle >= at)
+      fail($sformatf("bench timing: %s: START placed for cycle %0d at cycle %0d", label, at, cycle));
+    else
+      tick(int'(at - cycle));
     cmd_valid = 1'b1;
     cmd_data = C_START;
     cmd_wait_accept();
-    if (cycle - 1 != target)
-      fail($sformatf("bench timing: START accepted at cycle %0d, placed for %0d", cycle - 1, target));
-    start_stream(0);
-    tick(300);
+    if (cycle - 1 != at)
+      fail($sformatf("bench timing: %s: START accepted at cycle %0d, placed for %0d", label, cycle - 1, at));
+  endtask
 
-    p_event = find_event(2, p_abort);
-    for (int p = p_abort; p < rx_count; p++)
-      if (rx_type[p] == T_RESULT && int'(rx_word[rx_pos[p]][7:0]) == target_candidate) begin
-        results = results + 1;
-        phase = int'(rx_word[rx_pos[p] + 1][22:16]);
-        ahead = p_event < 0 || p < p_event;
-      end
-    mark = p_abort;
+  // The core sees an ADC reset two cycles after it falls, and restarts the run in that cycle. The
+  // stream then begins again at the twelfth adc_clk edge after the release.
+  localparam int GAP_LEAD = 2;
+
+  // A START acts three cycles after it is accepted
+  localparam int START_ACTS = 3;
+
+  // The first window of a run ends when the last hypothesis gives the dump of its last millisecond.
+  // That dump comes with run sample search_offset + H - 1 + the epoch start of millisecond 99, and
+  // the window ends a fixed number of cycles after the adc_clk edge that writes that sample into
+  // the FIFO, which is the edge that takes the next sample.
+  localparam int WINDOW_END_AFTER_WRITE = 44;
+
+  int watched_sample = -1;
+  longint watched_cycle = -1;
+
+  always @(posedge adc_clk)
+    if (smp_valid && stream_idx - 1 == watched_sample)
+      watched_cycle = cycle;
+
+  // Epoch starts in generator samples, rounded up as the code NCO carries
+  function automatic longint epoch_start(input int epoch);
+    longint numerator;
+    longint rate;
+    numerator = longint'(epoch) * longint'(config_value(8'h03)) * 64'h1_0000_0000;
+    rate = longint'(config_value(8'h02));
+    return numerator / rate + longint'((numerator % rate) != 0);
+  endfunction
+
+  // Cycle in which the current run's first window ends. The case reports every dwell, so the
+  // reports give the selecting dwell.
+  task automatic first_window_end(input string label, output longint window_end);
+    int selecting;
+    int collect_first;
+    selecting = exp_num[0][2] / hypotheses - 1;
+    collect_first = (selecting + 1) * int'(config_value(8'h05)) + 2;
+    watched_cycle = -1;
+    watched_sample = int'(config_value(8'h04)) + hypotheses - 1 + int'(epoch_start(collect_first + 99)) + 1;
+    while (watched_cycle < 0 && !stream_done())
+      tick();
+    window_end = watched_cycle + WINDOW_END_AFTER_WRITE;
+    if (watched_cycle < 0) begin
+      fail($sformatf("%s: sample %0d never sent", label, watched_sample));
+      chain_lost = 1'b1;
+    end
   endtask
 
-  function automatic string phase_text(input int phase);
-    return (phase < 0) ? "none" : $sformatf("phase %0d", phase);
-  endfunction
+  task automatic run_start_point(input int index);
+    int kind;
+    int target;
+    int position;
+    int judge;
+    string label;
+    int p_anchor;
+    int p_second;
+    int p_from;
+    int p_event;
+    int code;
+    int old_stream;
+    int new_stream;
+    int results;
+    int phase;
+    int expected;
+    longint at;
+    int events [$];
+    string codes;
+    kind = point_kind[index];
+    target = point_target[index];
+    position = point_position[index];
+    judge = point_judge[index];
+    label = point_label[index];
+    old_stream = chain_stream;
+    new_stream = (point_rule[index] >= 0) ? rule_stream(point_rule[index]) : chain_stream;
+    code = (kind == RESTART || kind == RESTART_AT_WINDOW_END) ? 1 : 2;
+    $display("point %s", label);
+
+    // Spacing of the E5b bests from the first two candidates of this run
+    if (candidate_spacing == 0 && point_anchor[index] >= 0 && target != point_anchor[index]) begin
+      wait_result(0, label, p_anchor);
+      wait_result(1, label, p_second);
+      if (chain_lost)
+        return;
+      candidate_spacing = rx_cycle[p_second] - rx_cycle[p_anchor];
+      $display("E5b bests of consecutive candidates %0d cycles apart", candidate_spacing);
+    end
 
-  task automatic best_sweep();
-    int mark;
+    // Cycle of the run start
+    if (point_anchor[index] < 0) begin
+      first_window_end(label, at);
+      at = at - longint'(position);
+    end
+    else begin
+      wait_result(point_anchor[index], label, p_anchor);
+      at = rx_cycle[p_anchor] + longint'(target - point_anchor[index]) * candidate_spacing - START_LEAD + START_ACTS -
+           longint'(position);
+    end
+    if (chain_lost)
+      return;
+
+    p_from = rx_count;
+    if (code == 1) begin
+      if (cycle >= at - GAP_LEAD)
+        fail($sformatf("bench timing: %s: restart placed for cycle %0d at cycle %0d", label, at, cycle));
+      else
+        tick(int'(at - GAP_LEAD - cycle));
+      stream_on = 1'b0;
+      adc_rst_n = 1'b0;
+      repeat (2) @(posedge adc_clk);
+      #(ADC_PERIOD_NS / 2.0);
+      adc_rst_n = 1'b1;
+      repeat (12) @(posedge adc_clk);
+      start_stream(0);
+      tick();
+    end
+    else begin
+      stream_on = 1'b0;
+      cmd_send(C_ABORT);
+      if (point_rule[index] >= 0)
+        write_reg(8'h0B, 32'(point_rule[index] << 2));
+
+      // STATUS reads idle right after the ABORT while the engine still runs its window
+      if (kind == START_AFTER_STATUS) begin
+        for (int i = 0; i < 8; i++) begin
+          get_status();
+          if (status_word[1][1:0] == 2'd0)
+            break;
+        end
+        check(status_word[1][1:0] == 2'd0, $sformatf("%s: STATUS idle after the ABORT (%h)", label, status_word[1]));
+      end
+
+      // A host that waits for the EVENT of its ABORT lets the window finish
+      if (kind == START_AFTER_EVENT) begin
+        wait_event_within(2, p_from, label, p_event);
+        at = cycle + 1 + START_ACTS;
+      end
+      start_in_cycle(at - START_ACTS, label);
+
+      // A START parsed in the cycle after an ABORT still finds the run active and is refused, so
+      // one cycle is left between them
+      if (kind == START_TWICE) begin
+        cmd_send(C_ABORT);
+        tick();
+        cmd_send(C_START);
+      end
+      start_stream(0);
+    end
+
+    // The second ABORT of two run starts can find the first EVENT still waiting and is then
+    // dropped with its own, so one or two EVENTs arrive and the status counts the other as dropped
+    if (kind == START_TWICE) begin
+      tick(2000);
+      for (int p = p_from; p < rx_count; p++)
+        if (rx_type[p] == T_EVENT)
+          events.push_back(p);
+      codes = "";
+      foreach (events[e])
+        codes = {codes, $sformatf(" %0d", rx_word[rx_pos[events[e]]][15:8])};
+      check(codes == " 2" || codes == " 2 2", $sformatf("%s: one or two EVENT code 2 (EVENT%s)", label, codes));
+      p_event = (events.size() > 0) ? events[0] : -1;
+      chain_lost = events.size() == 0;
+      chain_dropped = chain_dropped + 2 - events.size();
+    end
+    else begin
+      wait_event_within(code, p_from, label, p_event);
+    end
+    if (chain_lost)
+      return;
+
+    if (judge == JUDGE_WINDOW)
+      check(count_type(T_RESULT, chain_first, p_event) == exp_num[old_stream][1],
+            $sformatf("%s: every RESULT of the window ahead of the EVENT (%0d of %0d)", label,
+                      count_type(T_RESULT, chain_first, p_event), exp_num[old_stream][1]));
+    compare_packets({"run after ", chain_label}, old_stream, chain_first, p_event, PREFIX);
+    chain_first = p_event + 1;
+    chain_stream = new_stream;
+    chain_label = label;
+
+    // The short run between two run starts holds no packet
+    if (events.size() == 2) begin
+      check(count_type(T_RESULT, chain_first, events[1]) == 0 && count_type(T_DWELL, chain_first, events[1]) == 0 &&
+            count_type(T_TRACE, chain_first, events[1]) == 0,
+            $sformatf("%s: nothing from the short run (%0d RESULT)", label, count_type(T_RESULT, chain_first, events[1])));
+      chain_first = events[1] + 1;
+    end
+
+    // Word 6 is kept over a restart, and the old run had counted as many dwells as the first run
+    // of the chain, because it was collecting
+    if (code == 1) begin
+      chain_gaps = chain_gaps + 1;
+      chain_dwells = chain_dwells + int'(chain_status[6]);
+    end
+    else begin
+      chain_dwells = 0;
+    end
+
+    // A best before the run start is judged in the old run, one in its cycle or later by neither
+    if (judge == JUDGE_TARGET) begin
+      results = results_between(target, p_from, chain_first - 1, phase);
+      expected = (position < 0 && expected_result(old_stream, target) >= 0) ? expected_phase(old_stream, target) : -1;
+      if (expected >= 0)
+        check(results == 1 && phase == expected,
+              $sformatf("%s: judged in the old run (%0d RESULT, %s, phase %0d expected)", label, results,
+                        phase_text(phase), expected));
+      else
+        check(results == 0, $sformatf("%s: judged by neither run (%0d RESULT, %s)", label, results, phase_text(phase)));
+    end
+    if (judge == JUDGE_NO_RESULT)
+      check(count_type(T_RESULT, p_from, p_event) == 0,
+            $sformatf("%s: no RESULT of the window that ended (%0d)", label, count_type(T_RESULT, p_from, p_event)));
+
+    // Words 1, 5 and 7 as in the first run of the chain, which started from idle, and words 3, 4
+    // and 6 counting the gaps, the dropped events and the dwells kept over restarts. A new run that
+    // is not where a run from idle would be is no host for the next point.
+    wait_sample(STATUS_SAMPLE);
+    get_status();
+    chain_lost = status_word[1] != chain_status[1];
+    check(status_word[1] == chain_status[1] && status_word[5] == chain_status[5] &&
+          status_word[6] == chain_status[6] + 32'(chain_dwells) && status_word[7] == chain_status[7] &&
+          status_word[3] == chain_status[3] + 32'(chain_gaps) && status_word[4] == chain_status[4] + 32'(chain_dropped),
+          $sformatf("%s: STATUS of the new run as from idle (words 1, 3 to 7: %h %0d %0d %0d %0d %0d, from idle %h %0d %0d %0d %0d %0d)",
+                    label, status_word[1], status_word[3], status_word[4], status_word[5], status_word[6], status_word[7],
+                    chain_status[1], chain_status[3] + 32'(chain_gaps), chain_status[4] + 32'(chain_dropped),
+                    chain_status[5], chain_status[6] + 32'(chain_dwells), chain_status[7]));
+  endtask
+
+  // The queued points in order, then the last run to its end. The tests queue their points and
+  // this runs them after the test, from one place.
+  string chain_name = "";
+
+  task automatic run_points(input string name);
     int p_end;
-    int phase [4];
-    bit ahead [4];
-    int results [4];
-    bit late_old;
-    bit early_new;
-    int seen;
-    int wrong;
-    int position;
-    int others;
-    string events;
+    foreach (point_kind[i]) begin
+      run_start_point(i);
+      if (chain_lost)
+        chain_resync(point_label[i]);
+    end
+    wait_event(0, chain_first, 40000, p_end);
+    stream_on = 1'b0;
+    tick(300);
+    compare_packets({name, ": run after ", chain_label}, chain_stream, chain_first, rx_count, EXACT);
+  endtask
+
+  // Rule changes at the target's E5b best, from after the best, through its cycle, then from the
+  // earliest run start down to one cycle before it. The points 6 to 10 cycles before start the run
+  // while the next group's history reads are in flight, 1 to 5 cycles before while the best's rows
+  // are on their way. The last point starts a rule 1 run one cycle before the best, and that run
+  // must report its own target candidate as a run from idle does.
+  task automatic best_sweep();
+    int positions [$];
+    int rule;
+    int next_rule;
     find_best_targets();
     if (sync_candidate < 0)
       return;
-    watchdog_cycles = cycle + longint'(sample_count[0]) * 30 + 300000;
-
-    // Late START from rule 2 to 1 and from 1 to 0, early START from 0 to 2 and from 2 to 1
+    positions = '{-2, -1, 0};
+    if (sweep_full) begin
+      positions.push_front(-3);
+      for (int k = 105; k >= 1; k--)
+        positions.push_back(k);
+    end
+    else begin
+      for (int k = 10; k >= 1; k--)
+        positions.push_back(k);
+    end
+    watchdog_cycles = cycle + longint'(positions.size() + 2) * longint'(sample_count[0]) * 6 + 300000;
+    rule = 2;
+    foreach (positions[i]) begin
+      next_rule = (rule == 2) ? 1 : (rule == 1) ? 0 : 2;
+      add_point(START_PLAIN, sync_candidate, target_candidate, positions[i], next_rule, JUDGE_TARGET,
+                $sformatf("run start %s candidate %0d's E5b best, rule %0d to %0d", position_text(positions[i]),
+                          target_candidate, rule, next_rule));
+      rule = next_rule;
+    end
     write_reg(8'h0B, 32'h8);
-    start_run(0, mark);
-    start_at_best(1, START_LEAD - 1, mark, phase[0], ahead[0], results[0]);
-    start_at_best(0, START_LEAD - 1, mark, phase[1], ahead[1], results[1]);
-    start_at_best(2, START_LEAD + 1, mark, phase[2], ahead[2], results[2]);
-    start_at_best(1, START_LEAD + 1, mark, phase[3], ahead[3], results[3]);
-    $display("rule change at the E5b best: late 2 to 1 %s, late 1 to 0 %s, early 0 to 2 %s, early 2 to 1 %s",
-             phase_text(phase[0]), phase_text(phase[1]), phase_text(phase[2]), phase_text(phase[3]));
-    check(results[0] <= 1 && results[1] <= 1 && results[2] <= 1 && results[3] <= 1,
-          $sformatf("START at the E5b best: one RESULT of candidate %0d at most (%0d, %0d, %0d, %0d)",
-                    target_candidate, results[0], results[1], results[2], results[3]));
-
-    // Only rule 1 passes the target from 1 to 0 and only rule 2 from 0 to 2, so these two points
-    // tell which rule judged the best at each placement
-    late_old = phase[1] >= 0;
-    early_new = phase[2] >= 0;
-    check(phase[1] < 0 || phase[1] == phase_rule[1],
-          $sformatf("START at the E5b best, rule 1 to 0: the RESULT carries the rule 1 phase (%s)",
-                    phase_text(phase[1])));
-    check(phase[2] < 0 || phase[2] == phase_rule[2],
-          $sformatf("START at the E5b best, rule 0 to 2: the RESULT carries the rule 2 phase (%s)",
-                    phase_text(phase[2])));
-    check(late_old && ahead[1] && early_new,
-          $sformatf("START at the E5b best: judged by the old run when late and the new run when early (%s, %s)",
-                    phase_text(phase[1]), phase_text(phase[2])));
-
-    // From 2 to 1 both rules pass the target, so the phase must be that of the rule found above
-    check(!late_old || (phase[0] == phase_rule[2] && ahead[0]),
-          $sformatf("START at the E5b best, rule 2 to 1, judged under rule 2 in the old run: %s, phase %0d expected",
-                    phase_text(phase[0]), phase_rule[2]));
-    check(!early_new || phase[3] == phase_rule[1],
-          $sformatf("START at the E5b best, rule 2 to 1, judged under rule 1 in the new run: %s, phase %0d expected",
-                    phase_text(phase[3]), phase_rule[1]));
+    chain_begin(rule_stream(2));
+    candidate_spacing = best_gap;
+    chain_name = "rule changes at the E5b best";
+  endtask
 
-    // The last START began a rule 1 run, which judged the aborted run's target best. Its RESULT
-    // comes first and the target counts as reported, so the run's own RESULT of it must not follow.
-    wait_event(0, mark, 40000, p_end);
-    stream_on = 1'b0;
-    tick(300);
-    seen = 0;
-    wrong = 0;
-    for (int p = mark; p < rx_count; p++)
-      if (rx_type[p] == T_RESULT) begin
-        position = (seen == 0) ? expected_result(0, target_candidate) : -1;
-        others = 0;
-        for (int i = 0; i < exp_num[0][1] && seen > 0; i++)
-          if (int'(exp_word(0, exp_pos[0][1][i])[7:0]) != target_candidate) begin
-            others = others + 1;
-            if (others == seen)
-              position = exp_pos[0][1][i];
-          end
-        if (position < 0 || !packet_equal(p, 0, position)) begin
-          if (wrong == 0)
-            fail($sformatf("best judged in the new run: RESULT %0d at cycle %0d:%s", seen, rx_cycle[p], rx_text(p)));
-          wrong = wrong + 1;
-        end
-        seen = seen + 1;
-      end
+  // The candidates case, run by run start after run start
+  task automatic test_candidates();
+    load_case("candidates");
+    power_up();
+    check_hypotheses();
+    configure();
 
-    // EVENT code 2 of the aborted run, then code 0
-    events = "";
-    for (int p = mark; p < rx_count; p++)
-      if (rx_type[p] == T_EVENT)
-        events = {events, $sformatf(" %0d", rx_word[rx_pos[p]][15:8])};
-    check(wrong == 0 && seen == exp_num[0][1] && events == " 2 0",
-          $sformatf("best judged in the new run: the aborted run's candidate %0d first, then the others (%0d RESULT, %0d wrong, EVENT%s)",
-                    target_candidate, seen, wrong, events));
+    // Sample gaps around the end of a run's first window, before the engine has taken it up
+    if (sweep_full)
+      for (int offset = -3; offset <= 6; offset++)
+        add_point(RESTART_AT_WINDOW_END, -1, -1, -offset, -1, JUDGE_NO_RESULT,
+                  (offset == 0) ? "ADC reset, restart in the cycle in which the first window ends" :
+                  $sformatf("ADC reset, restart %s the first window ends", position_text(-offset)));
+    else begin
+      add_point(RESTART_AT_WINDOW_END, -1, -1, -1, -1, JUDGE_NO_RESULT,
+                "ADC reset, restart 1 cycle after the first window ends");
+      add_point(RESTART_AT_WINDOW_END, -1, -1, -2, -1, JUDGE_NO_RESULT,
+                "ADC reset, restart 2 cycles after the first window ends");
+    end
+
+    // A host that waits for the EVENT of its ABORT lets the window finish, so the run before holds
+    // every RESULT of the window
+    add_point(START_AFTER_EVENT, 0, 0, 0, -1, JUDGE_WINDOW, "START after the EVENT of an ABORT");
+
+    // The last candidate's E5b best one cycle after the run start, in the final swap and
+    // write-back, when the best is already whole
+    add_point(START_PLAIN, 6, 7, 1, -1, JUDGE_TARGET, "run start 1 cycle before candidate 7's E5b best, in the final swap");
+
+    // Polling STATUS until it reads idle does not keep the START off the engine
+    add_point(START_AFTER_STATUS, 1, 2, 1, -1, JUDGE_TARGET,
+              "run start 1 cycle before candidate 2's E5b best, after STATUS reads idle");
+
+    // Two run starts four cycles apart, the best between them, timed from candidate 1 because the
+    // point before may have cost the run its candidate 2
+    add_point(START_TWICE, 1, 3, 1, -1, JUDGE_TARGET,
+              "run start 1 cycle before candidate 3's E5b best, START, ABORT and START back to back");
+
+    // Candidate 4's E5a metrics are the case's highest, and its phase 5 lies in the second row of
+    // its first group. A run start 770 cycles before its E5b best leaves that row and the three
+    // after it on their way to the best, where they must not meet the new run's first best.
+    add_point(START_PLAIN, 3, 4, 770, -1, JUDGE_TARGET, "run start while candidate 4's first E5a rows are on their way");
+
+    // Sample gaps while history reads are in flight
+    if (sweep_full)
+      for (int k = -3; k <= 105; k++)
+        add_point(RESTART, 3, 4, k, -1, JUDGE_TARGET,
+                  $sformatf("ADC reset, restart %s candidate 4's E5b best", position_text(k)));
+    else
+      add_point(RESTART, 3, 4, 8, -1, JUDGE_TARGET, "ADC reset, restart 8 cycles before candidate 4's E5b best");
+    watchdog_cycles = longint'(point_kind.size() + 4) * longint'(sample_count[0]) * 6 + 300000;
+    chain_begin(0);
+    chain_name = "candidates after run starts";
+  endtask
+
+  // The metrics case reports candidate 0 after its second window alone. Each point aborts once that
+  // RESULT is out and starts the next run while the engine works on the later groups of that
+  // window. A later window's group takes 117 cycles, and the run starts from 106 to 110 cycles after
+  // the RESULT while the history reads of the group after the reported one are in flight.
+  task automatic test_metrics();
+    load_case("metrics");
+    if (sweep_full)
+      for (int d = 24; d < 141; d++)
+        add_point(START_PLAIN, 0, 0, START_ACTS - START_LEAD - d, -1, JUDGE_NONE,
+                  $sformatf("run start %0d cycles after the RESULT of window 1", d));
+    else
+      add_point(START_PLAIN, 0, 0, START_ACTS - START_LEAD - 108, -1, JUDGE_NONE,
+                "run start 108 cycles after the RESULT of window 1");
+    watchdog_cycles = longint'(point_kind.size() + 2) * longint'(sample_count[0]) * 6 + 300000;
+    power_up();
+    check_hypotheses();
+    configure();
+    chain_begin(0);
+    chain_name = "metrics after run starts";
   endtask
+
   task automatic configure_except(input logic [7:0] skipped);
     int i = 0;
     logic [7:0] address;
@@ -2158,6 +2551,9 @@
     for (int i = 1; i <= 7; i++)
       status_word[i] = '0;
     void'($value$plusargs("test=%s", test_name));
+    sweep_full = $test$plusargs("sweep=full");
+    void'($value$plusargs("fail_lines=%d", fail_lines));
+    fail_stop = $test$plusargs("fail_stop");
     $display("test %s", test_name);
     case (test_name)
       "workload": test_workload();
@@ -2167,12 +2563,16 @@
       "commands": test_commands();
       "backpressure": test_backpressure();
       "held_reply": test_held_reply();
-      "metrics", "fullscale", "max_epoch", "stale", "candidates": test_case(test_name);
+      "metrics": test_metrics();
+      "candidates": test_candidates();
+      "fullscale", "max_epoch", "stale": test_case(test_name);
       default: begin
         $display("FAIL unknown test %s", test_name);
         finish_fail();
       end
     endcase
+    if (point_kind.size() > 0)
+      run_points(chain_name);
     finish_test();
   end
 
diff -ruN clean/tb/run.sh edit/tb/run.sh
--- clean/tb/run.sh	2026-12-24 11:43:04.183626279 +0000
+++ edit/tb/run.sh	2026-12-24 13:37:19.040573535 +0000
@@ -1,5 +1,6 @@
 #!/bin/bash
-# Build the testbench once and run every test, or the tests named on the command line
+# Build the testbench once and run every test, or the tests named on the command line. BENCH_ARGS
+# adds run-time options, for example an error limit.
 set -uo pipefail
 # The sources are taken from the folder above this script, which may be a patched copy, and the
 # runs read their cases from the working folder, the project's root
@@ -15,10 +16,11 @@
 fi
 
 # The generated C++ is compiled at -O2 rather than the default -Os, which runs the list about a
-# tenth faster
+# tenth faster. BENCH_OPT and BENCH_JOBS change the level and the build threads.
+opt=${BENCH_OPT:--O2}
 mkdir -p $build
-if ! (cd $sources && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
-    -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" --top-module e5acq_tb -f tb/e5acq_tb.f -Mdir $build/obj) \
+if ! (cd $sources && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j ${BENCH_JOBS:-4} \
+    -MAKEFLAGS "OPT_FAST=$opt OPT_GLOBAL=$opt" --top-module e5acq_tb -f tb/e5acq_tb.f -Mdir $build/obj) \
     > $build/build.log 2>&1; then
   grep -m 20 '%Error' $build/build.log
   echo "build failed, see $build/build.log"
@@ -29,7 +31,7 @@
 total_start=$(date +%s.%N)
 for test in "${tests[@]}"; do
   start=$(date +%s.%N)
-  $build/obj/Ve5acq_tb +verilator+quiet +test=$test +period_ns=$period > $build/$test.log 2>&1
+  $build/obj/Ve5acq_tb +verilator+quiet +test=$test +period_ns=$period ${BENCH_ARGS:-} > $build/$test.log 2>&1
   code=$?
   seconds=$(echo "$(date +%s.%N) - $start" | bc)
   last=$(grep -v '^- ' $build/$test.log | tail -n 1)
