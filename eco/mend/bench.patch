diff -ruN clean/model/test_model.py edit/model/test_model.py
--- clean/model/test_model.py	2026-12-25 02:45:15.322506320 +0000
+++ edit/model/test_model.py	2026-12-25 03:54:07.387092183 +0000
@@ -246,6 +246,17 @@
     assert [packet.words for packet in after] == [packet.words for packet in fresh.packets]
 
 
+def test_traces_end_with_last_collected_millisecond():
+    scenario = make_scenario(1, (3.0, 3.0))
+    traced = scenario.hypothesis
+    config = dataclasses.replace(scenario.config, debug=0x0002 | (traced << 8))
+    run = model.run_once(config, scenario.samples, scenario.hypotheses)
+    last = (run.selecting_dwell + 1) * config.dwell + 1 + model.WINDOW_MS * config.windows
+    assert run.ended and run.dumps.counts[traced] > last
+    assert [(words[0] >> 8) & 0xFF for words in run.stream(model.TRACE)] == list(range(1, last + 1))
+    assert run.packets[-1].words == model.event_packet(model.EVENT_DONE)
+
+
 # Search
 
 def test_selection_order_and_ties():
diff -ruN clean/tb/e5acq_tb.sv edit/tb/e5acq_tb.sv
--- clean/tb/e5acq_tb.sv	2026-12-25 02:45:15.322061175 +0000
+++ edit/tb/e5acq_tb.sv	2026-12-25 04:27:46.932649949 +0000
@@ -159,6 +159,27 @@
 
   always @(posedge adc_clk) adc_edges = adc_edges + 1;
 
+  // Counting samples on every adc_clk edge, after a case stream or without one
+  bit fill_on = 1'b0;
+  int fill_count = 0;
+
+  // Samples from this adc_clk edge after a core reset release on must be read
+  localparam int CORE_RELEASE_EDGE = 7;
+
+  // Samples presented since the release that a step marks, the first edge after it counting as 1
+  int release_edges = 0;
+  int presented_after_release = 0;
+  int presented_from_edge = 0;
+
+  always @(posedge adc_clk) begin
+    release_edges = release_edges + 1;
+    if (smp_valid === 1'b1) begin
+      presented_after_release = presented_after_release + 1;
+      if (release_edges >= CORE_RELEASE_EDGE)
+        presented_from_edge = presented_from_edge + 1;
+    end
+  end
+
   // Watchdog
   always @(posedge core_clk) begin
     if (cycle > watchdog_cycles) begin
@@ -178,6 +199,12 @@
         stream_idx = stream_idx + 1;
         samples_sent = samples_sent + 1;
       end
+      else if (fill_on) begin
+        smp_valid = 1'b1;
+        smp_data = 16'(fill_count);
+        fill_count = fill_count + 1;
+        samples_sent = samples_sent + 1;
+      end
       else begin
         smp_valid = 1'b0;
         smp_data = 16'($urandom);
@@ -972,6 +999,8 @@
     end
     group_end("core reset releases against the first write");
 
+    close_resets();
+
     // Samples sent during the last hold were discarded, so count from here on
     get_status();
     read_before = longint'(status_word[2]);
@@ -985,6 +1014,160 @@
     check(status_word[3] == 0, $sformatf("no gap counted (%0d)", status_word[3]));
   endtask
 
+  // Reset kinds of a close-reset point
+  localparam int CORE_ALONE = 0;
+  localparam int CORE_FIRST = 1;
+  localparam int ADC_FIRST = 2;
+
+  // Pulse one reset so that it is released phase ns after a rising adc_clk edge, with START
+  // presented from the assertion on if asked
+  task automatic reset_pulse_at(input bit adc, input real phase, input real width, input bit start);
+    real delay;
+    @(posedge adc_clk);
+    delay = phase - width;
+    while (delay < 0.5)
+      delay = delay + adc_period;
+    #(delay);
+    if (adc)
+      adc_rst_n = 1'b0;
+    else
+      core_rst_n = 1'b0;
+    if (start) begin
+      cmd_valid = 1'b1;
+      cmd_data = C_START;
+    end
+    #(width);
+    if (adc)
+      adc_rst_n = 1'b1;
+    else
+      core_rst_n = 1'b1;
+  endtask
+
+  // One point: a core reset alone, or a first reset of 200 ns and a core reset of the given width
+  // gap ns after its release, with a sample on every adc_clk edge and START taken in the first ready
+  // cycle. Gives the number of samples presented after the release but not read.
+  task automatic close_reset_point(input int kind, input real phase, input real gap, input real width,
+                                   output int discarded);
+    int mark;
+    int p;
+    string label;
+    if (kind == CORE_ALONE)
+      label = $sformatf("core reset of %0.1f ns released %0.1f ns after an adc_clk edge", width, phase);
+    else if (kind == ADC_FIRST)
+      label = $sformatf("ADC reset released %0.1f ns after an adc_clk edge, core reset of %0.1f ns %0.1f ns later",
+                        phase, width, gap);
+    else
+      label = $sformatf("core reset released %0.1f ns after an adc_clk edge, core reset of %0.1f ns %0.1f ns later",
+                        phase, width, gap);
+    fill_on = 1'b1;
+    repeat (4) @(posedge adc_clk);
+    mark = rx_count;
+    if (kind == CORE_ALONE) begin
+      reset_pulse_at(1'b0, phase, width, 1'b1);
+    end
+    else begin
+      reset_pulse_at(kind == ADC_FIRST, phase, 200.0, 1'b0);
+      #(gap);
+      core_rst_n = 1'b0;
+      cmd_valid = 1'b1;
+      cmd_data = C_START;
+      #(width);
+      core_rst_n = 1'b1;
+    end
+    release_edges = 0;
+    presented_after_release = 0;
+    presented_from_edge = 0;
+    cmd_wait_accept(200);
+
+    // Stop the samples and let the FIFO drain before STATUS
+    tick(2800);
+    fill_on = 1'b0;
+    tick(150);
+    get_status();
+    discarded = presented_after_release - int'(status_word[2]);
+    cmd_send(C_ABORT);
+    wait_event(2, mark, 2000, p);
+    check(status_word[3] == 0 && status_word[1][1:0] == 2'd1 && find_event(1, mark) < 0 &&
+          longint'(status_word[2]) >= presented_from_edge && longint'(status_word[2]) <= presented_after_release,
+          $sformatf("%s: %0d gaps, state %0d, %0d EVENT code 1, %0d samples read of %0d presented, %0d from edge %0d",
+                    label, status_word[3], status_word[1][1:0], count_event(1, mark), status_word[2],
+                    presented_after_release, presented_from_edge, CORE_RELEASE_EDGE));
+  endtask
+
+  function automatic int count_event(input int code, input int p_first);
+    int n = 0;
+    for (int p = p_first; p < rx_count; p++)
+      if (rx_type[p] == T_EVENT && int'(rx_word[rx_pos[p]][15:8]) == code)
+        n = n + 1;
+    return n;
+  endfunction
+
+  // Close-reset points
+  int reset_kind [$];
+  real reset_phase [$];
+  real reset_gap [$];
+  real reset_width [$];
+
+  task automatic add_reset_point(input int kind, input real phase, input real gap, input real width);
+    reset_kind.push_back(kind);
+    reset_phase.push_back(phase);
+    reset_gap.push_back(gap);
+    reset_width.push_back(width);
+  endtask
+
+  // A short core reset soon after a core or ADC reset. If the ADC side misses the second reset, its
+  // write pointer runs on while the read pointer starts again at zero. That window lies about 60 to
+  // 135 ns after a core reset's release and 180 to 250 ns after an ADC reset's, which the ADC side
+  // leaves later. The full sweep steps the first release over adc_clk and adds a core reset alone,
+  // short and long, at every phase, to measure the last edge whose sample is discarded.
+  task automatic close_resets();
+    real phases [$];
+    real widths [$];
+    real step;
+    real last_gap;
+    int discarded;
+    int latest = 0;
+    phases = '{20.0};
+    if (sweep_full)
+      for (int i = 0; i < 8; i++)
+        phases.push_back(1.0 + i * 6.1);
+    for (int kind = CORE_FIRST; kind <= ADC_FIRST; kind++) begin
+      last_gap = (kind == ADC_FIRST) ? 300.0 : 135.0;
+      if (sweep_full) begin
+        step = 2.5;
+        widths = '{3.5, 8.0, 19.9, 35.0, 56.0};
+      end
+      else if (kind == ADC_FIRST) begin
+        step = 10.0;
+        widths = '{3.5, 19.9};
+      end
+      else begin
+        step = 5.0;
+        widths = '{3.5, 19.9, 56.0};
+      end
+      foreach (phases[i])
+        for (real gap = 60.0; gap <= last_gap; gap += step)
+          foreach (widths[k])
+            add_reset_point(kind, phases[i], gap, widths[k]);
+      add_reset_point(kind, 20.0, 105.8, 19.9);
+    end
+    if (sweep_full)
+      for (int i = 0; i < 195; i++) begin
+        add_reset_point(CORE_ALONE, 0.25 + i * 0.25, 0.0, 3.5);
+        add_reset_point(CORE_ALONE, 0.25 + i * 0.25, 0.0, 20.0);
+        add_reset_point(CORE_ALONE, 0.25 + i * 0.25, 0.0, 300.0);
+      end
+
+    watchdog_cycles = watchdog_cycles + longint'(reset_kind.size()) * 3500;
+    group_begin();
+    foreach (reset_kind[i]) begin
+      close_reset_point(reset_kind[i], reset_phase[i], reset_gap[i], reset_width[i], discarded);
+      latest = (discarded > latest) ? discarded : latest;
+    end
+    group_end($sformatf("a short core reset soon after another reset, %0d points", reset_kind.size()));
+    $display("last adc_clk edge after a core reset release whose sample was discarded: %0d", latest);
+  endtask
+
   task automatic test_adc_reset();
     int mark;
     int counted;
@@ -2519,6 +2702,54 @@
                                                            int'(status_word[4]) - dropped_before));
   endtask
 
+  // A traced run to its end with counting samples after its stream, so that dumps go on while the
+  // engine works the last window. Its traces must run from dump 1 to the dump of the last collected
+  // millisecond, (d + 1) x dwell + 1 + 100 x windows for selecting dwell d, with the EVENT after
+  // them, and the run must give the model's stream.
+  task automatic trace_end_run(input int stream, input string label);
+    int mark;
+    int p_end;
+    int p_trace = -1;
+    int selecting = -1;
+    int last;
+    int traced;
+    int number = 0;
+    logic [15:0] expected;
+    string order = "after them";
+    start_run(stream, mark);
+    fill_on = 1'b1;
+    wait_event(0, mark, 40000, p_end);
+    tick(300);
+    fill_on = 1'b0;
+    stream_on = 1'b0;
+    tick(100);
+
+    for (int p = mark; p < rx_count; p++)
+      if (rx_type[p] == T_DWELL)
+        selecting = int'(rx_word[rx_pos[p]][15:8]);
+    check(selecting >= 0, $sformatf("%s: dwell reports give the selecting dwell", label));
+    last = (selecting + 1) * int'(config_value(8'h05)) + 1 + 100 * int'(config_value(8'h06));
+    traced = int'(config_value(8'h0B) >> 8) & 8'h7F;
+    for (int p = mark; p < rx_count; p++)
+      if (rx_type[p] == T_TRACE) begin
+        number = number + 1;
+        expected = {8'(number), 8'(traced)};
+        if (number > last)
+          fail($sformatf("%s: TRACE of dump %0d past dump %0d, the last collected, at cycle %0d:%s", label, number,
+                         last, rx_cycle[p], rx_text(p)));
+        else if (rx_word[rx_pos[p]][15:0] !== expected)
+          fail($sformatf("%s: TRACE %0d is not dump %0d of hypothesis %0d:%s", label, number, number, traced,
+                         rx_text(p)));
+        p_trace = p;
+      end
+    if (p_end < p_trace)
+      order = "before the last";
+    check(number == last && p_end > p_trace,
+          $sformatf("%s: TRACE of dumps 1 to %0d, the last collected, then EVENT 0 (%0d TRACE, EVENT %s)", label,
+                    last, number, order));
+    compare_packets(label, stream, mark, rx_count, EXACT);
+  endtask
+
   task automatic test_case(input string name);
     load_case(name);
     watchdog_cycles = longint'(sample_count[0] + sample_count[1]) * 6 + 300000;
@@ -2541,7 +2772,10 @@
       wait_event(2, mark, 2000, p);
       tick(300);
       compare_packets({name, " first run"}, 0, mark, rx_count, EXACT);
-      run_and_compare(1, {name, " second run"});
+      if (expects_run_end(1) && config_value(8'h0B) & 32'h2)
+        trace_end_run(1, {name, " second run"});
+      else
+        run_and_compare(1, {name, " second run"});
     end
     get_status();
     check(status_word[3] == 0, $sformatf("no gap (%0d)", status_word[3]));
