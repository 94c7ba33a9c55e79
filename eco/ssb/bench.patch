diff -ruN clean/model/e5acq_model.py edit/model/e5acq_model.py
--- clean/model/e5acq_model.py	2026-12-24 04:18:17.651156944 +0000
+++ edit/model/e5acq_model.py	2026-12-24 04:18:17.654211311 +0000
@@ -63,6 +63,9 @@
     REGISTERS[0x24 + _word] = ("pilot_b%d" % _word, 32, 0, None, None)
 HYPOTHESES_ADDRESS = 0x30
 
+# Registers that hold fewer bits than their width: bits [7:4] of debug are not held
+HELD_BITS = {0x0B: 0x7F0F}
+
 # Rotator angles (0x4000 is a quarter turn) and gain correction
 CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81)
 GAIN_NUMERATOR = 39
@@ -236,6 +239,12 @@
     def pm_threshold_signed(self):
         return to_signed(self.pm_threshold, 16)
 
+    @property
+    def sideband_rule(self):
+        """0 both sidebands, 1 E5a alone, 2 E5b alone; 3 is taken as 0."""
+        rule = (self.debug >> 2) & 3
+        return 0 if rule == 3 else rule
+
 
 def write_packets(config):
     """WRITE packets (header and data words) for every register of config, one per address block."""
@@ -447,6 +456,7 @@
     packets: list = field(default_factory=list)
     dwell_sums: list = field(default_factory=list)
     selecting_dwell: int = None
+    dwells_in_time: int = 0
     candidates: list = field(default_factory=list)
     candidate_sums: list = field(default_factory=list)
     collect_first: int = None
@@ -465,6 +475,18 @@
     return passing[:MAX_CANDIDATES]
 
 
+def reports_candidate(config, best, candidate):
+    """Sideband rule of one eligible candidate after a window. Rule 0 needs equal best phases and both
+    best metrics at pm_threshold, rules 1 and 2 the metric of E5a or E5b alone."""
+    passing = best.metric[candidate] >= config.pm_threshold_signed
+    rule = config.sideband_rule
+    if rule == 1:
+        return bool(passing[0])
+    if rule == 2:
+        return bool(passing[1])
+    return best.phase[candidate, 0] == best.phase[candidate, 1] and bool(passing.all())
+
+
 def run_once(config, samples, hypotheses=DEFAULT_HYPOTHESES, unscanned=(), late=()):
     """One run from START (or a restart) over the samples it reads; no end event for an unfinished run.
 
@@ -493,6 +515,8 @@
         done = offset + hypotheses - 1 + int(starts[last])
         sums = power[:, last - dwell:last].sum(axis=1) & 0xFFFFFFFF
         run.dwell_sums.append(sums)
+        if dwell_index not in late:
+            run.dwells_in_time += 1
         if config.dwell_reports:
             for hypothesis in range(hypotheses):
                 run.packets.append(Packet(done, RANK[DWELL], dwell_packet(dwell_index, hypothesis, int(sums[hypothesis]))))
@@ -526,15 +550,15 @@
             for candidate, hypothesis in enumerate(run.candidates):
                 if candidate in reported:
                     continue
-                agree = best.phase[candidate, 0] == best.phase[candidate, 1]
-                strong = min(best.metric[candidate]) >= config.pm_threshold_signed
-                if agree and strong:
-                    reported.add(candidate)
-                    packet = result_packet(window, candidate, hypothesis, int(best.phase[candidate, 0]),
-                                           int(best.sign[candidate, 0]), int(best.sign[candidate, 1]),
-                                           int(best.metric[candidate, 0]), int(best.metric[candidate, 1]),
-                                           run.candidate_sums[candidate])
-                    run.packets.append(Packet(done, RANK[RESULT], packet))
+                if not reports_candidate(config, best, candidate):
+                    continue
+                reported.add(candidate)
+                side = 0 if config.sideband_rule == 1 else 1
+                packet = result_packet(window, candidate, hypothesis, int(best.phase[candidate, side]),
+                                       int(best.sign[candidate, 0]), int(best.sign[candidate, 1]),
+                                       int(best.metric[candidate, 0]), int(best.metric[candidate, 1]),
+                                       run.candidate_sums[candidate])
+                run.packets.append(Packet(done, RANK[RESULT], packet))
             if window == config.windows - 1:
                 run.ended = True
                 run.end_time = done
@@ -583,7 +607,7 @@
         if address not in REGISTERS:
             return ERR_ADDRESS
         _, bits, _, low, high = REGISTERS[address]
-        value &= (1 << bits) - 1
+        value &= ((1 << bits) - 1) & HELD_BITS.get(address, 0xFFFFFFFF)
         if low is not None and not low <= value <= high:
             return ERR_RANGE
         self.registers[address] = value
@@ -663,13 +687,15 @@
         edges = [0] + bounds + [len(samples)]
         packets = []
         runs = []
+        self.dwells = 0
         for begin, end in zip(edges[:-1], edges[1:]):
             first = begin == 0
             run = run_once(config, samples[begin:end], self.hypotheses, unscanned if first else (),
                            late if first else ())
             runs.append(run)
             packets.extend(Packet(packet.time + begin, packet.rank, packet.words) for packet in run.packets)
-            self.dwells = len(run.dwell_sums)
+            # STATUS word 6 counts the dwells scanned in time over every restart since START
+            self.dwells += run.dwells_in_time
             if run.ended:
                 break
             if end < len(samples):
diff -ruN clean/model/gen_cases.py edit/model/gen_cases.py
--- clean/model/gen_cases.py	2026-12-24 04:18:17.657109286 +0000
+++ edit/model/gen_cases.py	2026-12-24 04:18:17.659897094 +0000
@@ -460,6 +460,76 @@
                 expect3=packets_late, run=run, hold=hold, hold_select=hold_select, skipped=skipped)
 
 
+def case_sideband(hypotheses):
+    rng = np.random.default_rng(901)
+    config = base_config(rng, -2100.0, search_offset=SHORT_OFFSET, dwell=1, windows=1, bm_shift=8)
+    epochs = 2 * config.dwell + 2 + 100 + 120
+    collect_first = config.dwell + 2
+
+    # Four satellites: both sidebands strong, E5a and E5b on different epoch phases, a weak E5a and a
+    # weak E5b. The split one is two sources at one code delay, each with a single sideband, and its
+    # two phases differ in every bit.
+    spots = {"both": 10, "split": 22, "weak_a": 34, "weak_b": 46}
+    split_phases = (37, 90)
+    phases = {"both": 64, "weak_a": 13, "weak_b": 81}
+    amplitudes = {"both": (3.0, 3.0), "weak_a": (1.2, 3.4), "weak_b": (3.4, 1.2)}
+    sky = []
+    for name in ("both", "weak_a", "weak_b"):
+        source = satellite(config, rng, spots[name], amplitudes[name], epochs)
+        source.first_chip = 100 + (phases[name] - collect_first + 1) % 100
+        sky.append(source)
+    for side, phase in enumerate(split_phases):
+        amplitude = [0.0, 0.0]
+        amplitude[side] = 3.2
+        source = satellite(config, rng, spots["split"], tuple(amplitude), epochs)
+        source.first_chip = 100 + (phase - collect_first + 1) % 100
+        sky.append(source)
+    total = collection_end(config, 0)
+    samples = test_signal.generate(config, total, sky, noise=1.0, seed=902)
+
+    # The four code delays alone are candidates
+    sums = search_sums(config, samples, hypotheses)[0]
+    wanted = sorted(spots.values())
+    config = dataclasses.replace(config, det_threshold=dwell_threshold(sums, wanted))
+
+    # pm_threshold at the least metric that must pass, so that one metric meets it exactly
+    probe = model.run_once(config, samples, hypotheses)
+    if sorted(probe.candidates) != wanted:
+        raise CaseError("sideband: candidates %s" % probe.candidates)
+    best = probe.windows[0]
+    index = {name: probe.candidates.index(spot) for name, spot in spots.items()}
+    metric = lambda name, side: int(best.metric[index[name], side])
+    passing = [metric("both", 0), metric("both", 1), metric("split", 0), metric("split", 1), metric("weak_a", 1),
+               metric("weak_b", 0)]
+    failing = [metric("weak_a", 0), metric("weak_b", 1)]
+    if max(failing) >= min(passing):
+        raise CaseError("sideband: weak metrics %s not below %s" % (failing, passing))
+    config = dataclasses.replace(config, pm_threshold=min(passing))
+    found = tuple(int(best.phase[index["split"], side]) for side in range(2))
+    agreeing = all(best.phase[index[name], 0] == best.phase[index[name], 1] for name in phases)
+    if found != split_phases or not agreeing:
+        raise CaseError("sideband: best phases %s" % best.phase.tolist())
+
+    # The same stream under rules 1, 2, 0 and 3, with the configuration written for rule 1
+    streams = {}
+    for rule in range(4):
+        engine, commands = engine_for(dataclasses.replace(config, debug=rule << 2), hypotheses)
+        streams[rule] = (commands, engine.run(samples), engine.runs[-1])
+    expected = {1: ["both", "split", "weak_b"], 2: ["both", "split", "weak_a"], 0: ["both"]}
+    for rule, names in expected.items():
+        run = streams[rule][2]
+        reported = sorted(words[1] & 0x7F for words in run.stream(model.RESULT))
+        if reported != sorted(spots[name] for name in names) or not run.ended:
+            raise CaseError("sideband: rule %d reports %s" % (rule, reported))
+        for words in run.stream(model.RESULT):
+            if words[1] & 0x7F == spots["split"] and (words[1] >> 16) & 0x7F != split_phases[rule - 1]:
+                raise CaseError("sideband: rule %d reports the split satellite at phase %d" % (rule, (words[1] >> 16) & 0x7F))
+    if expect_words(streams[3][1]) != expect_words(streams[0][1]):
+        raise CaseError("sideband: rule 3 differs from rule 0")
+    return dict(commands=streams[1][0], samples=samples, expect=streams[1][1], expect2=streams[2][1],
+                expect3=streams[0][1], run=streams[1][2])
+
+
 CASES = {
     "workload": case_workload,
     "restart": case_restart,
@@ -469,6 +539,7 @@
     "stale": case_stale,
     "candidates": case_candidates,
     "held": case_held,
+    "sideband": case_sideband,
 }
 
 
diff -ruN clean/model/test_model.py edit/model/test_model.py
--- clean/model/test_model.py	2026-12-24 04:18:17.662649456 +0000
+++ edit/model/test_model.py	2026-12-24 04:18:17.665308423 +0000
@@ -549,3 +549,37 @@
     packets = engine.run(scenario.samples, abort=True)
     assert [packet.words for packet in packets if packet.kind == model.EVENT] == [model.event_packet(0)]
     assert packets[-1].words == model.event_packet(0)
+
+
+def test_sideband_rules():
+    # Candidate 0 agrees, 1 has split phases, 2 a weak E5a and 3 a weak E5b at threshold 100
+    best = model.WindowBest(0, phase=np.array([[5, 5], [7, 60], [9, 9], [11, 11]]), sign=np.zeros((4, 2), int),
+                            metric=np.array([[100, 120], [150, 140], [99, 130], [130, -3]]), metrics=None)
+    reported = {}
+    for debug in (0x0000, 0x0004, 0x0008, 0x000C, 0x7F03):
+        config = model.Config(pm_threshold=100, debug=debug)
+        reported[debug] = [candidate for candidate in range(4) if model.reports_candidate(config, best, candidate)]
+    assert reported == {0x0000: [0], 0x0004: [0, 1, 3], 0x0008: [0, 1, 2], 0x000C: [0], 0x7F03: [0]}
+
+
+def test_sideband_rule_register():
+    engine = model.Engine()
+    assert engine.execute([0x010B0100, 0xFFFFFFFF, 0x020B0000]) == [((0xA1 << 24) | (1 << 16) | 0x0B, 0x7F0F)]
+    assert engine.config.sideband_rule == 0
+    engine.execute([0x010B0100, 0x8])
+    assert engine.config.sideband_rule == 2 and engine.read(0x0B) == 0x8
+
+
+def test_status_dwells_in_time():
+    # Word 6 leaves out a late scan and keeps its count over a restart after a gap
+    scenario = make_scenario(1, (3.0, 3.0), debug=0x0001)
+    engine = model.Engine(scenario.hypotheses)
+    engine.execute(model.write_packets(scenario.config) + [0x03000000])
+    engine.run(scenario.samples, late=(0,))
+    late = engine.runs[-1]
+    assert engine.dwells == len(late.dwell_sums) - 1 == late.selecting_dwell
+    engine.execute([0x03000000])
+    gap = int(scenario.samples.size // 2)
+    engine.run(scenario.samples, gaps=(gap,))
+    first, second = engine.runs
+    assert engine.dwells == len(first.dwell_sums) + len(second.dwell_sums) and len(first.dwell_sums) > 0
diff -ruN clean/tb/e5acq_tb.sv edit/tb/e5acq_tb.sv
--- clean/tb/e5acq_tb.sv	2026-12-24 04:18:17.667710930 +0000
+++ edit/tb/e5acq_tb.sv	2026-12-24 04:18:17.670165895 +0000
@@ -983,6 +983,7 @@
 
   task automatic test_adc_reset();
     int mark;
+    int counted;
     int boundary [0:15];
     int events;
     int trials;
@@ -1010,10 +1011,14 @@
       adc_reset_pulse();
     end
 
-    // During collection
+    // During collection. Word 6 keeps its count over the restart.
     wait_state(2, "ADC reset");
     tick($urandom_range(200, 3000));
+    get_status();
+    counted = int'(status_word[6]);
     adc_reset_pulse();
+    check(counted >= 1 && int'(status_word[6]) == counted,
+          $sformatf("STATUS word 6 kept over the restart in collection (%0d, %0d before)", status_word[6], counted));
     begin
       int p;
       wait_event(0, mark, 40000, p);
@@ -1038,6 +1043,9 @@
     end
     get_status();
     check(status_word[3] == adc_resets, $sformatf("gaps counted (%0d for %0d resets)", status_word[3], adc_resets));
+    if (events == adc_resets)
+      check(int'(status_word[6]) == counted + exp_num[restart_stream[events]][2] / hypotheses,
+            $sformatf("STATUS word 6 adds the last run's dwells to the count before the restart (%0d)", status_word[6]));
     check(status_word[4] == 0, "no packet dropped");
 
     abort_against_adc_reset();
@@ -1218,7 +1226,7 @@
   function automatic logic [31:0] reg_mask(input logic [7:0] address);
     case (address)
       8'h08: return 32'h0000_FFFF;
-      8'h0B: return 32'h0000_7F03;
+      8'h0B: return 32'h0000_7F0F;
       8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17: return 32'h0000_3FFF;
       default: return 32'hFFFF_FFFF;
     endcase
@@ -1407,6 +1415,9 @@
     check(status_word[1][1:0] == 2'd1, "search after START");
     while (count_type(T_DWELL, mark, rx_count) < hypotheses && !stream_done())
       tick(100);
+    get_status();
+    check(status_word[6] == 1, $sformatf("STATUS word 6 counts dwell 0 once its last report has left (%0d)",
+                                         status_word[6]));
     stream_on = 1'b0;
     cmd_send(C_ABORT);
     wait_event(2, mark, 2000, p);
@@ -1445,6 +1456,314 @@
             $sformatf("core reset release in test mode (%0d cycles to cmd_ready, %0d without)", bypassed, plain));
       check_reg(8'h05, 32'd1, "dwell after a core reset in test mode");
     end
+
+    abort_in_scan();
+    sideband_rules();
+    best_sweep();
+  endtask
+
+  // ABORT with a dozen reports of dwell 0 out. The scan runs to its end and gives every report,
+  // but the dwell is not counted.
+  task automatic abort_in_scan();
+    int mark;
+    int p;
+    int reports;
+    int wrong;
+    longint deadline;
+    configure();
+    start_run(0, mark);
+    while (dwell_reports(0, mark) < 12 && !stream_done())
+      tick();
+    cmd_send(C_ABORT);
+    stream_on = 1'b0;
+    wait_event(2, mark, 2000, p);
+    deadline = cycle + 5000;
+    while (dwell_reports(0, mark) < hypotheses && cycle < deadline)
+      tick(POLL_CYCLES);
+    tick(200);
+    reports = 0;
+    wrong = 0;
+    for (int q = mark; q < rx_count; q++)
+      if (rx_type[q] == T_DWELL) begin
+        if (reports >= exp_num[0][2] || !packet_equal(q, 0, exp_pos[0][2][reports]))
+          wrong = wrong + 1;
+        reports = reports + 1;
+      end
+    check(reports == hypotheses && wrong == 0,
+          $sformatf("scan stopped by ABORT gives every report of dwell 0 (%0d, %0d wrong)", reports, wrong));
+    get_status();
+    check(status_word[1][1:0] == 2'd0 && status_word[6] == 0,
+          $sformatf("STATUS word 6 leaves out the scan that ABORT stopped (%h, %0d)", status_word[1], status_word[6]));
+  endtask
+
+  // The sideband case under rules 1, 2 and 3, each written during the run before it, and under
+  // rule 0 after a core reset in mid-run. Each run must give the model's stream for its rule.
+  task automatic sideband_rules();
+    int mark;
+    int p;
+    load_case("sideband");
+    watchdog_cycles = cycle + longint'(sample_count[0]) * 24 + 300000;
+    if (config_value(8'h0B) !== 32'h4 || expect_count[1] == 0 || expect_count[3] == 0)
+      fail("the sideband case must configure rule 1 and hold the streams of rules 2 and 0");
+    configure();
+    check_reg(8'h0B, 32'h4, "sideband rule 1 configured");
+    sideband_run(0, 1'b1, 32'hFFFF_FFF8, "sideband rule 1");
+    sideband_run(1, 1'b1, 32'h0000_00FC, "sideband rule 2");
+    sideband_run(3, 1'b1, 32'h0000_0004, "sideband rule 3");
+
+    // A core reset in mid-run with rule 1 at work, and START in the first cycle after it
+    start_run(0, mark);
+    tick($urandom_range(2000, 20000));
+    core_reset_pulse(C_START);
+    get_status();
+    check(status_word[1] == 32'h1 && status_word[5] == 0,
+          $sformatf("START right after a core reset in a rule 1 run begins a search (word 1 %h, %0d errors)",
+                    status_word[1], status_word[5]));
+    check_reg(8'h0B, 32'h0, "sideband rule cleared by a core reset in mid-run");
+    mark = rx_count;
+    cmd_send(C_ABORT);
+    wait_event(2, mark, 2000, p);
+
+    // Every register again but debug, so that the next run keeps the rule that the reset left
+    configure_except(8'h0B);
+    sideband_run(3, 1'b0, 32'h0, "sideband rule 0 after core reset");
+  endtask
+
+  // One run of the sideband stream against an expected stream, with debug written after START
+  task automatic sideband_run(input int stream, input bit write_during, input logic [31:0] written,
+                              input string label);
+    int mark;
+    int p_end;
+    start_run(0, mark);
+    if (write_during) begin
+      write_reg(8'h0B, written);
+      check_reg(8'h0B, written & 32'h0000_7F0F, {label, ": READ in the run gives the value written in it"});
+    end
+    wait_event(0, mark, 40000, p_end);
+    stream_on = 1'b0;
+    tick(300);
+    compare_packets(label, stream, mark, rx_count, EXACT);
+  endtask
+
+  // Rule changes at a candidate's E5b best. The target is the sideband case's candidate whose
+  // RESULT carries one phase under rule 1 and another under rule 2, and the sync candidate is the
+  // one before it that every rule reports. Each point aborts a run in collection once the sync
+  // RESULT is out, writes the next rule and places START against the target's E5b best. The run
+  // that START begins is the next point's run, and the last one runs to its end.
+  int target_candidate = -1;
+  int sync_candidate = -1;
+  int phase_rule [1:2];
+  longint best_gap = 0;
+
+  // A START acts three cycles after it is accepted, and the last word of a RESULT leaves nine
+  // cycles after its E5b best arrives. START is therefore accepted one cycle less (late) or one
+  // cycle more (early) than 12 cycles before that word would leave. The late and early points are
+  // told apart by what they report, not by this figure, so a change of the latencies fails the
+  // step instead of passing it unseen.
+  localparam int START_LEAD = 12;
+
+  function automatic int result_of(input int candidate, input int p_first);
+    for (int p = p_first; p < rx_count; p++)
+      if (rx_type[p] == T_RESULT && int'(rx_word[rx_pos[p]][7:0]) == candidate)
+        return p;
+    return -1;
+  endfunction
+
+  function automatic int expected_result(input int stream, input int candidate);
+    for (int i = 0; i < exp_num[stream][1]; i++)
+      if (int'(exp_word(stream, exp_pos[stream][1][i])[7:0]) == candidate)
+        return exp_pos[stream][1][i];
+    return -1;
+  endfunction
+
+  function automatic int expected_phase(input int stream, input int candidate);
+    return int'(exp_word(stream, expected_result(stream, candidate) + 1)[22:16]);
+  endfunction
+
+  // Target and sync candidates, and the cycles between their RESULTs in the rule 1 run
+  task automatic find_best_targets();
+    int p_target = -1;
+    int p_sync = -1;
+    for (int c = 1; c < 8 && target_candidate < 0; c++)
+      if (expected_result(0, c) >= 0 && expected_result(1, c) >= 0 && expected_phase(0, c) != expected_phase(1, c))
+        target_candidate = c;
+    for (int c = 0; c < target_candidate; c++)
+      if (expected_result(0, c) >= 0 && expected_result(1, c) >= 0 && expected_result(3, c) >= 0)
+        sync_candidate = c;
+    for (int p = 0; p < rx_count && p_target < 0 && sync_candidate >= 0; p++)
+      if (rx_type[p] == T_RESULT && packet_equal(p, 0, expected_result(0, target_candidate)))
+        p_target = p;
+    for (int p = 0; p < p_target; p++)
+      if (rx_type[p] == T_RESULT && packet_equal(p, 0, expected_result(0, sync_candidate)))
+        p_sync = p;
+    if (p_sync < 0) begin
+      fail("the sideband case must hold a candidate with two phases after one that every rule reports");
+      return;
+    end
+    phase_rule[1] = expected_phase(0, target_candidate);
+    phase_rule[2] = expected_phase(1, target_candidate);
+    best_gap = rx_cycle[p_target] - rx_cycle[p_sync];
+    $display("rule change at the E5b best: candidate %0d, phases %0d and %0d, %0d cycles after candidate %0d",
+             target_candidate, phase_rule[1], phase_rule[2], best_gap, sync_candidate);
+  endtask
+
+  // One point. The phase is that of the target's RESULT after the ABORT, or -1 for none.
+  task automatic start_at_best(input int rule, input int lead, inout int mark, output int phase, output bit ahead,
+                               output int results);
+    int p_sync = -1;
+    int p_abort;
+    int p_event;
+    longint deadline;
+    longint target;
+    phase = -1;
+    ahead = 1'b0;
+    results = 0;
+    deadline = cycle + longint'(sample_count[0]) * 6 + 40000;
+    while (p_sync < 0 && cycle < deadline) begin
+      tick(POLL_CYCLES);
+      p_sync = result_of(sync_candidate, mark);
+    end
+    if (p_sync < 0) begin
+      fail($sformatf("no RESULT of candidate %0d before the START of rule %0d", sync_candidate, rule));
+      return;
+    end
+
+    p_abort = rx_count;
+    cmd_send(C_ABORT);
+    write_reg(8'h0B, 32'(rule << 2));
+    target = rx_cycle[p_sync] + best_gap - longint'(lead);
+    if (cycle >= target) begin
+      fail("bench timing: START placed after the E5b best");
+      return;
+    end
+    tick(int'(target - cycle));
+    stream_on = 1'b0;
+    cmd_valid = 1'b1;
+    cmd_data = C_START;
+    cmd_wait_accept();
+    if (cycle - 1 != target)
+      fail($sformatf("bench timing: START accepted at cycle %0d, placed for %0d", cycle - 1, target));
+    start_stream(0);
+    tick(300);
+
+    p_event = find_event(2, p_abort);
+    for (int p = p_abort; p < rx_count; p++)
+      if (rx_type[p] == T_RESULT && int'(rx_word[rx_pos[p]][7:0]) == target_candidate) begin
+        results = results + 1;
+        phase = int'(rx_word[rx_pos[p] + 1][22:16]);
+        ahead = p_event < 0 || p < p_event;
+      end
+    mark = p_abort;
+  endtask
+
+  function automatic string phase_text(input int phase);
+    return (phase < 0) ? "none" : $sformatf("phase %0d", phase);
+  endfunction
+
+  task automatic best_sweep();
+    int mark;
+    int p_end;
+    int phase [4];
+    bit ahead [4];
+    int results [4];
+    bit late_old;
+    bit early_new;
+    int seen;
+    int wrong;
+    int position;
+    int others;
+    string events;
+    find_best_targets();
+    if (sync_candidate < 0)
+      return;
+    watchdog_cycles = cycle + longint'(sample_count[0]) * 30 + 300000;
+
+    // Late START from rule 2 to 1 and from 1 to 0, early START from 0 to 2 and from 2 to 1
+    write_reg(8'h0B, 32'h8);
+    start_run(0, mark);
+    start_at_best(1, START_LEAD - 1, mark, phase[0], ahead[0], results[0]);
+    start_at_best(0, START_LEAD - 1, mark, phase[1], ahead[1], results[1]);
+    start_at_best(2, START_LEAD + 1, mark, phase[2], ahead[2], results[2]);
+    start_at_best(1, START_LEAD + 1, mark, phase[3], ahead[3], results[3]);
+    $display("rule change at the E5b best: late 2 to 1 %s, late 1 to 0 %s, early 0 to 2 %s, early 2 to 1 %s",
+             phase_text(phase[0]), phase_text(phase[1]), phase_text(phase[2]), phase_text(phase[3]));
+    check(results[0] <= 1 && results[1] <= 1 && results[2] <= 1 && results[3] <= 1,
+          $sformatf("START at the E5b best: one RESULT of candidate %0d at most (%0d, %0d, %0d, %0d)",
+                    target_candidate, results[0], results[1], results[2], results[3]));
+
+    // Only rule 1 passes the target from 1 to 0 and only rule 2 from 0 to 2, so these two points
+    // tell which rule judged the best at each placement
+    late_old = phase[1] >= 0;
+    early_new = phase[2] >= 0;
+    check(phase[1] < 0 || phase[1] == phase_rule[1],
+          $sformatf("START at the E5b best, rule 1 to 0: the RESULT carries the rule 1 phase (%s)",
+                    phase_text(phase[1])));
+    check(phase[2] < 0 || phase[2] == phase_rule[2],
+          $sformatf("START at the E5b best, rule 0 to 2: the RESULT carries the rule 2 phase (%s)",
+                    phase_text(phase[2])));
+    check(late_old && ahead[1] && early_new,
+          $sformatf("START at the E5b best: judged by the old run when late and the new run when early (%s, %s)",
+                    phase_text(phase[1]), phase_text(phase[2])));
+
+    // From 2 to 1 both rules pass the target, so the phase must be that of the rule found above
+    check(!late_old || (phase[0] == phase_rule[2] && ahead[0]),
+          $sformatf("START at the E5b best, rule 2 to 1, judged under rule 2 in the old run: %s, phase %0d expected",
+                    phase_text(phase[0]), phase_rule[2]));
+    check(!early_new || phase[3] == phase_rule[1],
+          $sformatf("START at the E5b best, rule 2 to 1, judged under rule 1 in the new run: %s, phase %0d expected",
+                    phase_text(phase[3]), phase_rule[1]));
+
+    // The last START began a rule 1 run, which judged the aborted run's target best. Its RESULT
+    // comes first and the target counts as reported, so the run's own RESULT of it must not follow.
+    wait_event(0, mark, 40000, p_end);
+    stream_on = 1'b0;
+    tick(300);
+    seen = 0;
+    wrong = 0;
+    for (int p = mark; p < rx_count; p++)
+      if (rx_type[p] == T_RESULT) begin
+        position = (seen == 0) ? expected_result(0, target_candidate) : -1;
+        others = 0;
+        for (int i = 0; i < exp_num[0][1] && seen > 0; i++)
+          if (int'(exp_word(0, exp_pos[0][1][i])[7:0]) != target_candidate) begin
+            others = others + 1;
+            if (others == seen)
+              position = exp_pos[0][1][i];
+          end
+        if (position < 0 || !packet_equal(p, 0, position)) begin
+          if (wrong == 0)
+            fail($sformatf("best judged in the new run: RESULT %0d at cycle %0d:%s", seen, rx_cycle[p], rx_text(p)));
+          wrong = wrong + 1;
+        end
+        seen = seen + 1;
+      end
+
+    // EVENT code 2 of the aborted run, then code 0
+    events = "";
+    for (int p = mark; p < rx_count; p++)
+      if (rx_type[p] == T_EVENT)
+        events = {events, $sformatf(" %0d", rx_word[rx_pos[p]][15:8])};
+    check(wrong == 0 && seen == exp_num[0][1] && events == " 2 0",
+          $sformatf("best judged in the new run: the aborted run's candidate %0d first, then the others (%0d RESULT, %0d wrong, EVENT%s)",
+                    target_candidate, seen, wrong, events));
+  endtask
+  task automatic configure_except(input logic [7:0] skipped);
+    int i = 0;
+    logic [7:0] address;
+    while (i < command_count) begin
+      if (commands[i][31:24] == 8'h01) begin
+        for (int k = 0; k < int'(commands[i][15:8]); k++) begin
+          address = commands[i][23:16] + 8'(k);
+          if (address != skipped)
+            write_reg(address, commands[i + 1 + k]);
+        end
+        i = i + 1 + int'(commands[i][15:8]);
+      end
+      else begin
+        cmd_send(commands[i]);
+        i = i + 1;
+      end
+    end
   endtask
 
   task automatic release_delay(output int cycles);
@@ -1603,6 +1922,12 @@
     get_status();
     check(status_word[1][1:0] == 2'd0 && status_word[4] == 0,
           $sformatf("idle after the run and nothing dropped (%h, %0d)", status_word[1], status_word[4]));
+
+    // Word 6 counts dwell 2 alone when the scan of dwell 0 waits past the close of dwell 1, which
+    // makes it late and leaves dwell 1 unscanned. It counts dwells 0 and 3 when the scan of dwell 1
+    // is late and dwell 2 goes unscanned.
+    check(status_word[6] == 1 + held, $sformatf("STATUS word 6 counts the dwells scanned in time (%0d, %0d expected)",
+                                                status_word[6], 1 + held));
   endtask
 
   function automatic int dwell_reports(input int dwell, input int p_first);
@@ -1653,6 +1978,7 @@
       tick(POLL_CYCLES);
     get_status();
     check(status_word[1][1:0] == 2'd2, $sformatf("collection after the scan held into epoch 3 (%h)", status_word[1]));
+    check(status_word[6] == 2, $sformatf("STATUS word 6 counts dwells 0 and 1, scanned in time (%0d)", status_word[6]));
     stream_on = 1'b0;
     cmd_send(C_ABORT);
     wait_event(2, mark, 2000, p);
@@ -1758,6 +2084,22 @@
     if (p_event < 0)
       return;
 
+    // The reply that waits when res_ready rises leaves ahead of the restart's EVENT, and only replies
+    // parsed after it may come between that EVENT and the held report
+    begin
+      string order = "";
+      bit replies_only = 1'b1;
+      int q = p_event + 1;
+      while (q < rx_count && rx_type[q] != T_DWELL) begin
+        replies_only = replies_only & is_reply(rx_type[q]);
+        q = q + 1;
+      end
+      for (int r = p_event - 3; r <= p_event + 3 && r < rx_count; r++)
+        order = {order, $sformatf(" %h", rx_type[r])};
+      check(rx_type[p_event - 1] == T_STATUS && replies_only,
+            $sformatf("waiting reply, EVENT code 1, replies and the held report in priority order (types%s)", order));
+    end
+
     // Reports before the restart, then the waiting one, then dwell 0 of the restarted run
     held_reports = count_type(T_DWELL, mark, p_event);
     compare_packets("reports before the restart", 1, mark, p_event, PREFIX);
diff -ruN clean/tb/run.sh edit/tb/run.sh
--- clean/tb/run.sh	2026-12-24 04:18:17.672716168 +0000
+++ edit/tb/run.sh	2026-12-24 04:18:17.675076607 +0000
@@ -1,9 +1,10 @@
 #!/bin/bash
 # Build the testbench once and run every test, or the tests named on the command line
 set -uo pipefail
-cd "$(dirname "$0")/.."
-
-build=${BENCH_DIR:-build/bench}
+# The sources are taken from the folder above this script, which may be a patched copy, and the
+# runs read their cases from the working folder, the project's root
+sources=$(cd "$(dirname "$0")/.." && pwd)
+build=$(realpath -m ${BENCH_DIR:-build/bench})
 period=9.30
 
 # The sign-off's runs, in the order of design.json
@@ -16,8 +17,9 @@
 # The generated C++ is compiled at -O2 rather than the default -Os, which runs the list about a
 # tenth faster
 mkdir -p $build
-if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" \
-    --top-module e5acq_tb -f tb/e5acq_tb.f -Mdir $build/obj > $build/build.log 2>&1; then
+if ! (cd $sources && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
+    -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" --top-module e5acq_tb -f tb/e5acq_tb.f -Mdir $build/obj) \
+    > $build/build.log 2>&1; then
   grep -m 20 '%Error' $build/build.log
   echo "build failed, see $build/build.log"
   exit 1
