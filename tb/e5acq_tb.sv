// Self-checking top-level testbench of e5acq against the reference model's case files
`timescale 1ns/1ps

module e5acq_tb;

  localparam int SMP_MAX = 262144;
  localparam int EXP_MAX = 65536;
  localparam int CMD_MAX = 256;
  localparam int PKT_MAX = 16384;
  localparam int RX_MAX = 131072;
  localparam int RXP_MAX = 32768;

  // Inputs change this long after a clock edge, and outputs are sampled at the falling edge
  localparam real DRIVE_NS = 1.0;
  localparam real ADC_PERIOD_NS = 48.9;

  // Long waits look at the received packets every 16 core cycles. A timed wakeup in every cycle
  // costs about a sixth of the simulation time.
  localparam int POLL_CYCLES = 16;

  // Packet types and their word counts
  localparam logic [7:0] T_STATUS = 8'hA0;
  localparam logic [7:0] T_READ = 8'hA1;
  localparam logic [7:0] T_ERROR = 8'hA2;
  localparam logic [7:0] T_EVENT = 8'hA3;
  localparam logic [7:0] T_RESULT = 8'hA4;
  localparam logic [7:0] T_DWELL = 8'hA5;
  localparam logic [7:0] T_TRACE = 8'hA6;

  // Command words
  localparam logic [31:0] C_START = 32'h0300_0000;
  localparam logic [31:0] C_ABORT = 32'h0400_0000;
  localparam logic [31:0] C_STATUS = 32'h0500_0000;

  // Comparison modes
  localparam int EXACT = 0;
  localparam int PREFIX = 1;
  localparam int ATLEAST = 2;
  localparam int SUBSEQ = 3;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic adc_clk = 1'b0;
  logic adc_rst_n = 1'b1;
  logic [15:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic [31:0] cmd_data = '0;
  logic cmd_valid = 1'b0;
  wire cmd_ready;
  wire [31:0] res_data;
  wire res_valid;
  logic res_ready = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  e5acq dut (
    .adc_clk(adc_clk),
    .adc_rst_n(adc_rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  string test_name = "workload";
  string case_name = "";
  logic [31:0] info [0:15];
  logic [31:0] commands [0:CMD_MAX-1];
  logic [15:0] samples_first [0:SMP_MAX-1];
  logic [15:0] samples_second [0:SMP_MAX-1];
  logic [31:0] expect_first [0:EXP_MAX-1];
  logic [31:0] expect_second [0:EXP_MAX-1];
  logic [31:0] expect_late [0:EXP_MAX-1];
  logic [31:0] expect_third [0:EXP_MAX-1];
  int sample_count [2];
  int expect_count [4];
  int command_count = 0;
  int hypotheses = 0;
  int exp_pos [4][4][PKT_MAX];
  int exp_num [4][4];

  // Received packets
  logic [31:0] rx_word [0:RX_MAX-1];
  int rx_words = 0;
  int rx_pos [0:RXP_MAX-1];
  logic [7:0] rx_type [0:RXP_MAX-1];
  longint rx_cycle [0:RXP_MAX-1];
  int rx_count = 0;
  int reply_ptr = 0;
  int assembly_start = 0;
  int assembly_left = -1;

  // Bench state
  real core_period = 9.30;
  real adc_period = ADC_PERIOD_NS;
  longint cycle = 0;
  longint watchdog_cycles = 2_000_000;
  int errors = 0;
  int checks = 0;
  int commands_failed = 0;
  bit monitor_on = 1'b0;
  bit reset_low_before = 1'b0;
  bit stalled = 1'b0;
  logic [31:0] stalled_data = '0;
  int stream_sel = 0;
  int stream_idx = 0;
  int stream_len = 0;
  bit stream_on = 1'b0;
  longint samples_sent = 0;
  logic [31:0] status_word [1:7];
  longint release_cycle = 0;
  int seed = 1;
  int drift_ppm = 0;
  bit adc_clock_on = 1'b1;

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core_clk period %0.3f ns", core_period);
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    // The ADC clock gets a random start phase and a drift of up to 50 ppm
    drift_ppm = $urandom_range(0, 100);
    drift_ppm = drift_ppm - 50;
    adc_period = ADC_PERIOD_NS * (1.0 + drift_ppm * 1.0e-6);
    #(ADC_PERIOD_NS * $urandom_range(1, 999) / 1000.0);
    forever begin
      #(adc_period / 2.0);
      if (adc_clock_on || adc_clk)
        adc_clk = ~adc_clk;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  longint adc_edges = 0;

  always @(posedge adc_clk) adc_edges = adc_edges + 1;

  // Watchdog
  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      $display("FAIL watchdog: %0d core cycles in test %s", cycle, test_name);
      finish_fail();
    end
  end

  // Samples change at the falling adc_clk edge. A time step of their own after the rising edge would
  // cost one more evaluation of the whole design per sample.
  initial begin
    forever begin
      @(negedge adc_clk);
      if (stream_on && stream_idx < stream_len) begin
        smp_valid = 1'b1;
        smp_data = (stream_sel == 0) ? samples_first[stream_idx] : samples_second[stream_idx];
        stream_idx = stream_idx + 1;
        samples_sent = samples_sent + 1;
      end
      else begin
        smp_valid = 1'b0;
        smp_data = 16'($urandom);
      end
    end
  end

  // Result link monitor
  always @(negedge core_clk) begin
    if (monitor_on) begin
      if (core_rst_n !== 1'b1) begin
        if (reset_low_before && (cmd_ready !== 1'b0 || res_valid !== 1'b0))
          fail($sformatf("cmd_ready %b res_valid %b during core reset", cmd_ready, res_valid));
        assembly_left = -1;
        stalled = 1'b0;
      end
      else begin
        if (cmd_ready !== 1'b0 && cmd_ready !== 1'b1)
          fail("cmd_ready unknown");
        if (res_valid !== 1'b0 && res_valid !== 1'b1)
          fail("res_valid unknown");
        if (res_valid === 1'b1 && $isunknown(res_data))
          fail($sformatf("res_data unknown while valid: %h", res_data));
        if (stalled && (res_valid !== 1'b1 || res_data !== stalled_data))
          fail($sformatf("result word changed while stalled: %h became %h (valid %b)", stalled_data, res_data, res_valid));
        if (res_valid === 1'b1 && res_ready === 1'b1)
          take_word(res_data);
        stalled = (res_valid === 1'b1 && res_ready !== 1'b1);
        stalled_data = res_data;
      end
    end
    reset_low_before = (core_rst_n !== 1'b1);
  end

  // Packet assembly
  task automatic take_word(input logic [31:0] word);
    if (rx_words >= RX_MAX || rx_count >= RXP_MAX) begin
      $display("FAIL receive buffer full at cycle %0d", cycle);
      finish_fail();
    end
    rx_word[rx_words] = word;
    rx_words = rx_words + 1;
    if (assembly_left < 0) begin
      assembly_start = rx_words - 1;
      assembly_left = int'(word[23:16]);
      if (word[23:16] != packet_length(word[31:24]))
        fail($sformatf("header %h: type or length not in the packet table", word));
    end
    else begin
      assembly_left = assembly_left - 1;
    end
    if (assembly_left == 0) begin
      rx_pos[rx_count] = assembly_start;
      rx_type[rx_count] = rx_word[assembly_start][31:24];
      rx_cycle[rx_count] = cycle;
      rx_count = rx_count + 1;
      assembly_left = -1;
    end
  endtask

  function automatic logic [7:0] packet_length(input logic [7:0] kind);
    case (kind)
      T_STATUS: return 8'd7;
      T_READ: return 8'd1;
      T_RESULT: return 8'd4;
      T_DWELL: return 8'd1;
      T_TRACE: return 8'd5;
      T_ERROR, T_EVENT: return 8'd0;
      default: return 8'hFF;
    endcase
  endfunction

  function automatic int type_index(input logic [7:0] kind);
    case (kind)
      T_EVENT: return 0;
      T_RESULT: return 1;
      T_DWELL: return 2;
      T_TRACE: return 3;
      default: return -1;
    endcase
  endfunction

  function automatic string type_name(input int index);
    case (index)
      0: return "EVENT";
      1: return "RESULT";
      2: return "DWELL";
      default: return "TRACE";
    endcase
  endfunction

  function automatic bit is_reply(input logic [7:0] kind);
    return kind == T_STATUS || kind == T_READ || kind == T_ERROR;
  endfunction

  // Stream 2 is the second stream's run without its first sample, stream 3 a third run of the first
  function automatic logic [31:0] exp_word(input int stream, input int index);
    case (stream)
      0: return expect_first[index];
      1: return expect_second[index];
      2: return expect_late[index];
      default: return expect_third[index];
    endcase
  endfunction

  function automatic string rx_text(input int p);
    string text = "";
    for (int i = 0; i <= int'(rx_word[rx_pos[p]][23:16]); i++)
      text = {text, $sformatf(" %h", rx_word[rx_pos[p] + i])};
    return text;
  endfunction

  function automatic string exp_text(input int stream, input int position);
    string text = "";
    logic [31:0] header;
    header = exp_word(stream, position);
    for (int i = 0; i <= int'(header[23:16]); i++)
      text = {text, $sformatf(" %h", exp_word(stream, position + i))};
    return text;
  endfunction

  function automatic bit packet_equal(input int p, input int stream, input int position);
    logic [31:0] header;
    header = exp_word(stream, position);
    for (int i = 0; i <= int'(header[23:16]); i++)
      if (rx_word[rx_pos[p] + i] !== exp_word(stream, position + i))
        return 1'b0;
    return 1'b1;
  endfunction

  // Reporting
  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 40)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  task automatic check(input bit ok, input string message);
    checks = checks + 1;
    if (ok)
      $display("check %s: ok", message);
    else
      fail(message);
  endtask

  task automatic finish_fail();
    if (errors == 0)
      errors = 1;
    $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $error("test %s failed", test_name);
    $finish;
  endtask

  task automatic finish_test();
    // Every reply must have been asked for
    for (int p = reply_ptr; p < rx_count; p++)
      if (is_reply(rx_type[p]))
        fail($sformatf("unexpected reply at cycle %0d:%s", rx_cycle[p], rx_text(p)));
    if (commands_failed != 0)
      fail($sformatf("%0d commands not accepted", commands_failed));
    $display("test %s: %0d checks, %0d errors, %0d core cycles", test_name, checks, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      finish_fail();
    end
  endtask

  // Case files
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 16; i++)
      info[i] = '0;
    $readmemh({folder, "info.hex"}, info);
    sample_count[0] = int'(info[0]);
    expect_count[0] = int'(info[1]);
    command_count = int'(info[3]);
    sample_count[1] = int'(info[6]);
    expect_count[1] = int'(info[7]);
    expect_count[2] = int'(info[8]);
    expect_count[3] = int'(info[13]);
    if (sample_count[0] > SMP_MAX || sample_count[1] > SMP_MAX || expect_count[0] > EXP_MAX ||
        expect_count[1] > EXP_MAX || expect_count[2] > EXP_MAX || expect_count[3] > EXP_MAX ||
        command_count > CMD_MAX || sample_count[0] == 0) begin
      $display("FAIL case %s: sizes in info.hex out of the bench's range (%0d %0d %0d %0d %0d)", name,
               sample_count[0], expect_count[0], command_count, sample_count[1], expect_count[1]);
      finish_fail();
    end
    if (command_count > 0)
      $readmemh({folder, "commands.hex"}, commands);
    $readmemh({folder, "samples.hex"}, samples_first);
    if (expect_count[0] > 0)
      $readmemh({folder, "expect.hex"}, expect_first);
    if (sample_count[1] > 0)
      $readmemh({folder, "samples2.hex"}, samples_second);
    if (expect_count[1] > 0)
      $readmemh({folder, "expect2.hex"}, expect_second);
    if (expect_count[2] > 0)
      $readmemh({folder, "expect2_late.hex"}, expect_late);
    if (expect_count[3] > 0)
      $readmemh({folder, "expect3.hex"}, expect_third);
    for (int stream = 0; stream < 4; stream++)
      index_expected(stream);
    $display("case %s: %0d samples, %0d expected words (%0d %s, %0d RESULT, %0d DWELL, %0d TRACE), H %0d, second stream %0d samples, %0d words",
             name, sample_count[0], expect_count[0], exp_num[0][0], "EVENT", exp_num[0][1], exp_num[0][2],
             exp_num[0][3], info[2], sample_count[1], expect_count[1]);
  endtask

  task automatic index_expected(input int stream);
    int position = 0;
    logic [31:0] header;
    int kind;
    for (int t = 0; t < 4; t++)
      exp_num[stream][t] = 0;
    while (position < expect_count[stream]) begin
      header = exp_word(stream, position);
      kind = type_index(header[31:24]);
      if (kind < 0 || header[23:16] != packet_length(header[31:24]) || exp_num[stream][kind] >= PKT_MAX) begin
        $display("FAIL case %s: expect word %0d (%h) is not a packet header", case_name, position, header);
        finish_fail();
      end
      exp_pos[stream][kind][exp_num[stream][kind]] = position;
      exp_num[stream][kind] = exp_num[stream][kind] + 1;
      position = position + 1 + int'(header[23:16]);
    end
    if (position != expect_count[stream]) begin
      $display("FAIL case %s: last expected packet runs past the file", case_name);
      finish_fail();
    end
  endtask

  // Value that the case's commands leave in a register
  function automatic logic [31:0] config_value(input logic [7:0] address);
    logic [31:0] value;
    int i = 0;
    value = reg_reset(address);
    while (i < command_count) begin
      if (commands[i][31:24] == 8'h01) begin
        for (int k = 0; k < int'(commands[i][15:8]); k++)
          if (int'(commands[i][23:16]) + k == int'(address))
            value = commands[i + 1 + k];
        i = i + 1 + int'(commands[i][15:8]);
      end
      else begin
        i = i + 1;
      end
    end
    return value;
  endfunction

  function automatic bit expects_run_end(input int stream);
    for (int i = 0; i < exp_num[stream][0]; i++)
      if (exp_word(stream, exp_pos[stream][0][i])[15:8] == 8'd0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Compare received packets p_first to p_last - 1 with an expected stream, type by type
  task automatic compare_packets(input string label, input int stream, input int p_first, input int p_last,
                                 input int mode);
    int seen;
    int matched;
    int j;
    int bad;
    bit found;
    for (int t = 0; t < 4; t++) begin
      seen = 0;
      matched = 0;
      bad = 0;
      j = 0;
      for (int p = p_first; p < p_last; p++) begin
        if (type_index(rx_type[p]) != t)
          continue;
        seen = seen + 1;
        if (mode == SUBSEQ) begin
          found = 1'b0;
          while (j < exp_num[stream][t] && !found) begin
            found = packet_equal(p, stream, exp_pos[stream][t][j]);
            j = j + 1;
          end
          if (found) begin
            matched = matched + 1;
          end
          else begin
            if (bad == 0)
              fail($sformatf("%s %s packet %0d at cycle %0d is not in the expected order:%s", label, type_name(t),
                             seen - 1, rx_cycle[p], rx_text(p)));
            bad = bad + 1;
          end
        end
        else if (j >= exp_num[stream][t]) begin
          if (mode != ATLEAST) begin
            if (bad == 0)
              fail($sformatf("%s %s packet %0d at cycle %0d beyond the %0d expected:%s", label, type_name(t),
                             seen - 1, rx_cycle[p], exp_num[stream][t], rx_text(p)));
            bad = bad + 1;
          end
        end
        else begin
          if (packet_equal(p, stream, exp_pos[stream][t][j])) begin
            matched = matched + 1;
          end
          else begin
            if (bad == 0)
              fail($sformatf("%s %s packet %0d at cycle %0d: expected%s seen%s", label, type_name(t), j,
                             rx_cycle[p], exp_text(stream, exp_pos[stream][t][j]), rx_text(p)));
            bad = bad + 1;
          end
          j = j + 1;
        end
      end
      if ((mode == EXACT && seen != exp_num[stream][t]) || (mode == ATLEAST && seen < exp_num[stream][t])) begin
        bad = bad + 1;
        fail($sformatf("%s %s: %0d packets received, %0d expected", label, type_name(t), seen, exp_num[stream][t]));
        if (seen < exp_num[stream][t])
          $display("  first missing:%s", exp_text(stream, exp_pos[stream][t][seen]));
      end
      checks = checks + 1;
      $display("check %s %s: %0d received, %0d match, %0d expected: %s", label, type_name(t), seen, matched,
               exp_num[stream][t], (bad == 0) ? "ok" : "FAIL");
    end
  endtask

  function automatic int count_type(input logic [7:0] kind, input int p_first, input int p_last);
    int n = 0;
    for (int p = p_first; p < p_last; p++)
      if (rx_type[p] == kind)
        n = n + 1;
    return n;
  endfunction

  function automatic int find_event(input int code, input int p_first);
    for (int p = p_first; p < rx_count; p++)
      if (rx_type[p] == T_EVENT && (code < 0 || int'(rx_word[rx_pos[p]][15:8]) == code))
        return p;
    return -1;
  endfunction

  // Core-side timing: every task below starts and ends just after a rising core_clk edge
  task automatic tick(input int n = 1);
    repeat (n) @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  task automatic cmd_wait_accept(input longint limit = 20000);
    longint deadline;
    deadline = cycle + limit;
    forever begin
      @(negedge core_clk);
      if (cmd_ready === 1'b1 && core_rst_n === 1'b1)
        break;
      if (cycle > deadline) begin
        commands_failed = commands_failed + 1;
        $display("FAIL cycle %0d: command %h not accepted", cycle, cmd_data);
        finish_fail();
      end
    end
    tick();
    cmd_valid = 1'b0;
    cmd_data = $urandom;
  endtask

  task automatic cmd_send(input logic [31:0] word);
    cmd_valid = 1'b1;
    cmd_data = word;
    cmd_wait_accept();
  endtask

  task automatic wait_reply(output int p);
    longint deadline;
    deadline = cycle + 40000;
    forever begin
      while (reply_ptr < rx_count) begin
        if (is_reply(rx_type[reply_ptr])) begin
          p = reply_ptr;
          reply_ptr = reply_ptr + 1;
          return;
        end
        reply_ptr = reply_ptr + 1;
      end
      if (cycle > deadline) begin
        $display("FAIL cycle %0d: no reply", cycle);
        finish_fail();
      end
      tick();
    end
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [31:0] value);
    int p;
    cmd_send({8'h02, address, 16'h0000});
    wait_reply(p);
    value = 'x;
    if (rx_word[rx_pos[p]] !== {T_READ, 8'd1, 8'd0, address})
      fail($sformatf("READ %h: reply%s", address, rx_text(p)));
    else
      value = rx_word[rx_pos[p] + 1];
  endtask

  task automatic check_reg(input logic [7:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    read_reg(address, value);
    checks = checks + 1;
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", label, address, value, expected));
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] value);
    cmd_send({8'h01, address, 8'd1, 8'h00});
    cmd_send(value);
  endtask

  task automatic expect_error(input logic [7:0] code, input logic [7:0] detail, input string label);
    int p;
    wait_reply(p);
    checks = checks + 1;
    if (rx_word[rx_pos[p]] !== {T_ERROR, 8'd0, code, detail})
      fail($sformatf("%s: expected ERROR %h %h, reply%s", label, code, detail, rx_text(p)));
  endtask

  task automatic get_status();
    cmd_send(C_STATUS);
    take_status();
  endtask

  task automatic take_status();
    int p;
    wait_reply(p);
    if (rx_word[rx_pos[p]] !== {T_STATUS, 8'd7, 16'h0000}) begin
      fail($sformatf("STATUS: reply%s", rx_text(p)));
      for (int i = 1; i <= 7; i++)
        status_word[i] = 'x;
    end
    else begin
      for (int i = 1; i <= 7; i++)
        status_word[i] = rx_word[rx_pos[p] + i];
    end
  endtask

  task automatic configure();
    for (int i = 0; i < command_count; i++)
      cmd_send(commands[i]);
  endtask

  // Resets
  // Both resets fall after time zero, so that every asynchronous reset sees an edge
  task automatic power_up();
    #(DRIVE_NS);
    core_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    tick(4);
    monitor_on = 1'b1;
    repeat (4) @(posedge adc_clk);
    #(ADC_PERIOD_NS * $urandom_range(100, 900) / 1000.0);
    adc_rst_n = 1'b1;
    tick(12);
    release_core_with({8'h02, 8'h30, 16'h0000});
  endtask

  // Present a command during core reset, so that it is taken in the first ready cycle
  int release_mark = 0;

  task automatic release_core_with(input logic [31:0] word);
    longint accepted;
    cmd_valid = 1'b1;
    cmd_data = word;
    tick(3);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    release_mark = rx_count;
    samples_sent = 0;
    cmd_wait_accept(200);
    accepted = cycle - 1;
    $display("first command after core reset taken %0d cycles after the release", accepted - release_cycle);
  endtask

  task automatic core_reset_pulse(input logic [31:0] first_word);
    #(($urandom_range(0, 100) / 100.0) * (core_period / 2.0 - DRIVE_NS - 0.2));
    core_rst_n = 1'b0;
    tick(10);
    stream_on = 1'b0;
    tick(30);
    release_core_with(first_word);
  endtask

  int adc_resets = 0;

  int restart_stream [0:15];

  // ADC reset at a random phase of core_clk, with the stream running into it. The second stream
  // follows with its first sample at the first adc_clk edge after the release and the rest from the
  // twelfth edge on, the first from which samples must be taken. The samples counted before and after
  // the first edge tell whether the restarted run begins with the first sample or the second.
  task automatic adc_reset_pulse();
    int width;
    longint released;
    longint read_before;
    int taken;
    width = $urandom_range(1, 4);
    #(core_period * $urandom_range(0, 999) / 1000.0);
    adc_rst_n = 1'b0;
    adc_resets = adc_resets + 1;
    fork
      begin
        tick(4);
        cmd_send(C_STATUS);
      end
      begin
        repeat (width) @(posedge adc_clk);
        stream_sel = 1;
        stream_idx = 0;
        stream_len = 1;
        stream_on = 1'b1;
        #(ADC_PERIOD_NS * $urandom_range(50, 950) / 1000.0);
        adc_rst_n = 1'b1;
        released = adc_edges;
      end
    join
    take_status();
    read_before = longint'(status_word[2]);

    wait (adc_edges >= released + 8);
    tick();
    get_status();
    taken = int'(longint'(status_word[2]) - read_before);
    if (adc_edges >= released + 11)
      fail("bench timing: STATUS after the first sample took too long");
    wait (adc_edges >= released + 11);
    stream_len = sample_count[1];
    check(taken == 0 || taken == 1, $sformatf("first sample after ADC reset %0d taken or discarded (%0d read)",
                                              adc_resets, taken));
    if (adc_resets <= 15)
      restart_stream[adc_resets] = (taken == 1) ? 1 : 2;
    $display("ADC reset %0d: first sample after the release %s", adc_resets, (taken == 1) ? "taken" : "discarded");
    tick();
  endtask

  // Runs
  task automatic start_stream(input int stream);
    stream_sel = stream;
    stream_idx = 0;
    stream_len = sample_count[stream];
    stream_on = 1'b1;
  endtask

  task automatic start_run(input int stream, output int mark);
    stream_on = 1'b0;
    tick(120);
    mark = rx_count;
    cmd_send(C_START);
    start_stream(stream);
  endtask

  function automatic bit stream_done();
    return stream_idx >= stream_len;
  endfunction

  task automatic wait_event(input int code, input int p_first, input longint tail, output int p);
    longint deadline = -1;
    p = -1;
    while (p < 0) begin
      tick(POLL_CYCLES);
      p = find_event(code, p_first);
      if (deadline < 0 && (stream_done() || !stream_on))
        deadline = cycle + tail;
      if (deadline >= 0 && cycle > deadline && p < 0) begin
        fail($sformatf("no EVENT code %0d within %0d cycles of the stream's end", code, tail));
        return;
      end
    end
  endtask

  function automatic bit have_expected(input int stream, input int p_first);
    for (int t = 1; t < 4; t++)
      if (count_type(8'hA3 + 8'(t), p_first, rx_count) < exp_num[stream][t])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_state(input int state, input string label);
    longint deadline;
    deadline = cycle + 4000;
    forever begin
      tick(200);
      if (cycle >= deadline) begin
        get_status();
        deadline = cycle + 3000;
        if (status_word[1][1:0] == 2'(state))
          break;
        if (stream_done()) begin
          fail($sformatf("%s: state %0d not reached before the stream ended (state %0d)", label, state,
                         status_word[1][1:0]));
          break;
        end
      end
    end
    $display("reached state %0d at cycle %0d, sample %0d", state, cycle, stream_idx);
  endtask

  // A whole run of one stream: to its end when the model ends it, else aborted once every expected packet is in
  task automatic run_and_compare(input int stream, input string label);
    int mark;
    int p_end;
    longint started;
    start_run(stream, mark);
    started = cycle;
    if (expects_run_end(stream)) begin
      wait_event(0, mark, 40000, p_end);
      stream_on = 1'b0;
      tick(300);
      compare_packets(label, stream, mark, rx_count, EXACT);
      if (p_end >= 0)
        $display("run %s: %0d core cycles from START to the end", label, rx_cycle[p_end] - started);
    end
    else begin
      longint deadline = -1;
      while (!have_expected(stream, mark)) begin
        tick(POLL_CYCLES);
        if (deadline < 0 && stream_done())
          deadline = cycle + 40000;
        if (deadline >= 0 && cycle > deadline) begin
          fail($sformatf("%s: expected packets missing 40000 cycles after the stream's end", label));
          break;
        end
      end
      stream_on = 1'b0;
      cmd_send(C_ABORT);
      wait_event(2, mark, 2000, p_end);
      tick(300);
      compare_packets(label, stream, mark, rx_count, ATLEAST);
    end
  endtask

  // Tests
  task automatic test_workload();
    int mark;
    int p_end;
    longint started;
    longint lost;
    load_case("workload");
    watchdog_cycles = longint'(sample_count[0]) * 6 + 200000;
    power_up();
    check_hypotheses();
    configure();
    start_run(0, mark);
    started = cycle;
    wait_event(0, mark, 40000, p_end);
    stream_on = 1'b0;
    tick(300);
    compare_packets("workload", 0, mark, rx_count, EXACT);
    get_status();
    check(status_word[1][1:0] == 2'd0, "engine idle after the run");
    check(status_word[4] == 0, $sformatf("no packet dropped (%0d)", status_word[4]));
    check(status_word[5] == 0, $sformatf("no command error (%0d)", status_word[5]));
    check(status_word[7] > 0 && status_word[7] < 10000,
          $sformatf("path-metric window under 10000 cycles (%0d)", status_word[7]));
    lost = samples_sent - longint'(status_word[2]) + longint'(status_word[3]);
    check(lost == 0, $sformatf("every sample read without a gap (%0d sent, %0d read, %0d gaps)", samples_sent,
                               status_word[2], status_word[3]));
    if (p_end >= 0)
      $display("FIGURE cycles %0d", rx_cycle[p_end] - started);
    $display("FIGURE pm_window_cycles %0d", status_word[7]);
    $display("FIGURE smp_dropped %0d", lost);
  endtask

  task automatic check_hypotheses();
    int p;
    wait_reply(p);
    checks = checks + 1;
    if (rx_word[rx_pos[p]] !== {T_READ, 8'd1, 8'd0, 8'h30})
      fail($sformatf("READ of 0x30 after reset: reply%s", rx_text(p)));
    else if (case_name != "" && rx_word[rx_pos[p] + 1] !== info[2])
      fail($sformatf("hypotheses %0d, case has %0d", rx_word[rx_pos[p] + 1], info[2]));
    else
      $display("check hypotheses: %0d: ok", rx_word[rx_pos[p] + 1]);
    hypotheses = int'(rx_word[rx_pos[p] + 1]);
  endtask

  task automatic test_core_reset();
    int mark;
    int p_start;
    longint read_before;
    longint sent_before;
    load_case("restart");
    watchdog_cycles = longint'(sample_count[0] + sample_count[1]) * 6 + 300000;
    power_up();
    check_hypotheses();
    configure();
    start_run(0, mark);
    wait_state(2, "core reset");
    tick($urandom_range(200, 2000));
    $display("core reset at cycle %0d, sample %0d", cycle, stream_idx);
    core_reset_pulse(C_START);
    compare_packets("before core reset", 0, mark, release_mark, PREFIX);

    // START in the first ready cycle ran on reset values, with no sample sent and every counter cleared
    get_status();
    check(status_word[1] == 32'h1, $sformatf("START right after core reset begins a search (word 1 %h)",
                                             status_word[1]));
    check(status_word[2] == 0 && status_word[3] == 0 && status_word[4] == 0 && status_word[5] == 0 &&
          status_word[6] == 0 && status_word[7] == 0,
          $sformatf("STATUS words 2 to 7 zero after core reset (%0d %0d %0d %0d %0d %0d)", status_word[2],
                    status_word[3], status_word[4], status_word[5], status_word[6], status_word[7]));
    cmd_send(C_START);
    expect_error(8'd5, 8'h03, "second START right after core reset finds the run active");
    check_reg(8'h03, 32'd10230, "epoch_len after core reset");
    p_start = rx_count;
    cmd_send(C_ABORT);
    begin
      int p;
      wait_event(2, p_start, 2000, p);
      tick(100);
      check(count_type(T_EVENT, release_mark, rx_count) == 1 && count_type(T_RESULT, release_mark, rx_count) == 0 &&
            count_type(T_DWELL, release_mark, rx_count) == 0 && count_type(T_TRACE, release_mark, rx_count) == 0,
            "nothing of the lost run after core reset, and one EVENT for the ABORT");
    end

    // Short core resets while samples stream in. The ADC side can miss a reset this short,
    // and still no sample written before it may be read after it.
    group_begin();
    for (int i = 0; i < 4; i++) begin
      start_stream(1);
      tick($urandom_range(100, 600));

      // A STATUS reply three words out and a WRITE one word in when the reset comes, so the
      // first words after it must be headers on both links
      res_ready = 1'b0;
      cmd_send(C_STATUS);
      cmd_send({8'h01, 8'h06, 8'd2, 8'h00});
      cmd_send(32'd3);
      res_ready = 1'b1;
      tick(3);
      res_ready = 1'b0;
      #(($urandom_range(0, 100) / 100.0) * (core_period / 2.0 - DRIVE_NS - 0.2));
      core_rst_n = 1'b0;
      stream_on = 1'b0;
      cmd_valid = 1'b1;
      cmd_data = {8'h02, 8'h06, 16'h0000};
      tick($urandom_range(1, 3));
      core_rst_n = 1'b1;
      res_ready = 1'b1;
      release_cycle = cycle;
      samples_sent = 0;
      cmd_wait_accept(200);
      check_hypotheses_at(8'h06, 32'd20);
      tick(300);
      get_status();
      check(status_word[2] == 0, $sformatf("no sample read after a short core reset (%0d)", status_word[2]));
    end
    group_end("short core resets in mid-traffic");

    // A core reset of 6 ns swept over one adc_clk period, each time with both FIFO pointers at zero
    // and the first sample written at the next adc_clk edge. The ADC side sees so short a reset late
    // or not at all, so the read side must wait for its answer before it takes any word.
    group_begin();
    for (int step = 0; step < 16; step++) begin
      core_rst_n = 1'b0;
      cmd_valid = 1'b1;
      cmd_data = {8'h02, 8'h06, 16'h0000};
      tick(2);
      core_rst_n = 1'b1;
      cmd_wait_accept(200);
      check_hypotheses_at(8'h06, 32'd20);
      tick(60);

      @(posedge adc_clk);
      start_stream(1);
      @(posedge adc_clk);
      #(2.0 + step * 2.6);
      core_rst_n = 1'b0;
      cmd_valid = 1'b1;
      cmd_data = {8'h02, 8'h06, 16'h0000};
      #(6.0);
      core_rst_n = 1'b1;
      release_cycle = cycle;
      samples_sent = 0;
      cmd_wait_accept(200);
      check_hypotheses_at(8'h06, 32'd20);
      tick(600);
      stream_on = 1'b0;
      tick(100);
      get_status();
      check(longint'(status_word[2]) <= samples_sent,
            $sformatf("reset %0d ns after an adc_clk edge: no more samples read than sent (%0d, %0d)",
                      2 + step * 26 / 10, status_word[2], samples_sent));
    end
    group_end("core reset releases against the first write");

    // Samples sent during the last hold were discarded, so count from here on
    get_status();
    read_before = longint'(status_word[2]);
    sent_before = samples_sent;
    configure();
    run_and_compare(1, "after core reset");
    get_status();
    check(longint'(status_word[2]) - read_before == samples_sent - sent_before,
          $sformatf("samples read in the run equal samples sent (%0d, %0d)", longint'(status_word[2]) - read_before,
                    samples_sent - sent_before));
    check(status_word[3] == 0, $sformatf("no gap counted (%0d)", status_word[3]));
  endtask

  task automatic test_adc_reset();
    int mark;
    int boundary [0:15];
    int events;
    int trials;
    int epoch_samples;
    load_case("restart");
    trials = 3;
    watchdog_cycles = longint'(sample_count[0] + 3 * sample_count[1]) * 6 + 400000;
    power_up();
    check_hypotheses();
    configure();
    start_run(0, mark);

    // During search, before the first dwell can end
    epoch_samples = 2 * int'(config_value(8'h03));
    while (stream_idx < int'(config_value(8'h04)) + $urandom_range(100, epoch_samples))
      tick(10);
    get_status();
    check(status_word[1][1:0] == 2'd1, "ADC reset taken in search");
    adc_reset_pulse();

    // Random phases, each restart a fresh run of the second stream
    for (int i = 0; i < trials; i++) begin
      while (stream_idx < $urandom_range(50, 3 * epoch_samples))
        tick(10);
      adc_reset_pulse();
    end

    // During collection
    wait_state(2, "ADC reset");
    tick($urandom_range(200, 3000));
    adc_reset_pulse();
    begin
      int p;
      wait_event(0, mark, 40000, p);
    end
    stream_on = 1'b0;
    tick(300);

    // Split the packets at each restart
    events = 0;
    boundary[0] = mark;
    for (int p = mark; p < rx_count; p++)
      if (rx_type[p] == T_EVENT && rx_word[rx_pos[p]][15:8] == 8'd1 && events < 14) begin
        events = events + 1;
        boundary[events] = p + 1;
      end
    check(events == adc_resets, $sformatf("one EVENT code 1 for each ADC reset (%0d, %0d)", events, adc_resets));
    if (events == adc_resets) begin
      compare_packets("first run before ADC reset", 0, mark, boundary[1] - 1, PREFIX);
      for (int i = 1; i < events; i++)
        compare_packets($sformatf("restart %0d", i), restart_stream[i], boundary[i], boundary[i + 1] - 1, PREFIX);
      compare_packets("after ADC reset in collection", restart_stream[events], boundary[events], rx_count, EXACT);
    end
    get_status();
    check(status_word[3] == adc_resets, $sformatf("gaps counted (%0d for %0d resets)", status_word[3], adc_resets));
    check(status_word[4] == 0, "no packet dropped");

    abort_against_adc_reset();
    adc_reset_without_clock();
    adc_race();
  endtask

  // ABORT and an ADC reset close together in a run, from ABORT well ahead to well behind.
  // One of the offsets makes the gap and the ABORT meet in the same core cycle.
  task automatic abort_against_adc_reset();
    int mark;
    int aborts;
    int restarts;
    int gaps_before;
    int dropped_before;
    bit legal;
    group_begin();
    stream_on = 1'b0;
    for (int offset = -3; offset <= 4; offset++) begin
      get_status();
      gaps_before = int'(status_word[3]);
      dropped_before = int'(status_word[4]);
      mark = rx_count;
      cmd_send(C_START);
      tick(40);
      fork
        begin
          tick(4);
          cmd_send(C_ABORT);
        end
        begin
          tick(4 + offset);
          adc_rst_n = 1'b0;
          repeat (2) @(posedge adc_clk);
          #(ADC_PERIOD_NS / 2.0);
          adc_rst_n = 1'b1;
          repeat (4) @(posedge adc_clk);
        end
      join
      tick(300);
      get_status();
      aborts = 0;
      restarts = 0;
      for (int q = mark; q < rx_count; q++)
        if (rx_type[q] == T_EVENT) begin
          aborts = aborts + int'(rx_word[rx_pos[q]][15:8] == 8'd2);
          restarts = restarts + int'(rx_word[rx_pos[q]][15:8] == 8'd1);
        end
      // ABORT first ends the run, so the gap finds the engine idle. A gap first restarts the run,
      // and the ABORT then ends that one, with its EVENT dropped while the restart's is still held.
      legal = (aborts == 1 && restarts == 0 && status_word[4] == dropped_before) ||
              (aborts == 1 && restarts == 1 && status_word[4] == dropped_before) ||
              (aborts == 0 && restarts == 1 && status_word[4] == dropped_before + 1);
      check(status_word[1][1:0] == 2'd0, $sformatf("idle after ABORT with an ADC reset at offset %0d", offset));
      check(status_word[3] == gaps_before + 1, $sformatf("one gap at offset %0d (%0d)", offset,
                                                         status_word[3] - gaps_before));
      check(legal, $sformatf("events at offset %0d: %0d ABORT, %0d restart, %0d dropped", offset, aborts,
                             restarts, status_word[4] - dropped_before));
    end
    group_end("ABORT against an ADC reset");
  endtask

  // The ADC reset asserts asynchronously, so the core must see it while adc_clk is stopped
  task automatic adc_reset_without_clock();
    int mark;
    int gaps_before;
    int p;
    stream_on = 1'b0;
    get_status();
    gaps_before = int'(status_word[3]);
    mark = rx_count;
    cmd_send(C_START);
    tick(40);
    adc_clock_on = 1'b0;
    tick(30);
    adc_rst_n = 1'b0;
    tick(40);
    get_status();
    check(status_word[3] == gaps_before + 1, "ADC reset with adc_clk stopped counts a gap");
    check(status_word[1][1:0] == 2'd1, "the run restarts while adc_clk is stopped");
    check(find_event(1, mark) >= 0, "EVENT code 1 while adc_clk is stopped");
    adc_rst_n = 1'b1;
    tick(10);
    adc_clock_on = 1'b1;
    repeat (6) @(posedge adc_clk);
    tick();
    cmd_send(C_ABORT);
    wait_event(2, mark, 2000, p);
    get_status();
    check(status_word[1][1:0] == 2'd0 && status_word[3] == gaps_before + 1,
          $sformatf("idle after ABORT, no further gap when adc_clk runs again (%0d)", status_word[3] - gaps_before));
  endtask

  task automatic test_overflow();
    int mark;
    int first_gap;
    int restarts;
    int p;
    load_case("restart");
    watchdog_cycles = longint'(sample_count[0]) * 6 + 200000;
    power_up();
    check_hypotheses();
    configure();
    start_run(0, mark);
    wait_state(2, "overflow");

    // The core reads one sample in five cycles, so 40 ns samples fill the FIFO
    adc_period = 40.0;
    repeat (800) @(posedge adc_clk);
    adc_period = ADC_PERIOD_NS;
    repeat (100) @(posedge adc_clk);
    stream_on = 1'b0;
    tick(300);
    cmd_send(C_ABORT);
    wait_event(2, mark, 2000, p);
    tick(100);

    first_gap = find_event(1, mark);
    check(first_gap >= 0, "EVENT code 1 after the overflow");
    if (first_gap >= 0) begin
      compare_packets("before overflow", 0, mark, first_gap, PREFIX);
      check(count_type(T_RESULT, first_gap, rx_count) == 0, "no RESULT after the overflow");
    end
    restarts = 0;
    for (int q = mark; q < rx_count; q++)
      if (rx_type[q] == T_EVENT && rx_word[rx_pos[q]][15:8] == 8'd1)
        restarts = restarts + 1;
    get_status();
    check(status_word[1][1:0] == 2'd0, "engine idle after ABORT");
    check(status_word[3] > 0 && status_word[3] == restarts + status_word[4],
          $sformatf("gaps counted (%0d gaps, %0d EVENT code 1, %0d dropped)", status_word[3], restarts,
                    status_word[4]));
  endtask

  // Registers: address, reset value, mask of listed bits
  localparam int REG_COUNT = 29;

  function automatic logic [7:0] reg_address(input int i);
    if (i < 12)
      return 8'(i);
    if (i < 20)
      return 8'h10 + 8'(i - 12);
    if (i < 28)
      return 8'h20 + 8'(i - 20);
    return 8'h30;
  endfunction

  function automatic logic [31:0] reg_reset(input logic [7:0] address);
    case (address)
      8'h02: return 32'h8000_0000;
      8'h03: return 32'd10230;
      8'h05: return 32'd1;
      8'h06: return 32'd20;
      8'h07: return 32'h0010_0000;
      8'h08: return 32'h0000_0100;
      8'h09: return 32'd4;
      8'h0A: return 32'd6;
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17: return 32'h3FFF;
      8'h30: return 32'(hypotheses);
      default: return 32'h0;
    endcase
  endfunction

  // A legal value for each writable register, with bits that are ignored set where no range applies
  function automatic logic [31:0] reg_legal(input logic [7:0] address, input logic [31:0] noise);
    case (address)
      8'h02: return 32'h7EB8_51EC + (noise % 32'h028F_5C29);
      8'h03: return 32'd128 + (noise % 32'd16256);
      8'h04: return noise % 32'd32768;
      8'h05: return 32'd1 + (noise % 32'd64);
      8'h06: return 32'd1 + (noise % 32'd20);
      8'h09: return noise % 32'd13;
      8'h0A: return noise & 32'hF;
      default: return noise;
    endcase
  endfunction

  function automatic logic [31:0] reg_mask(input logic [7:0] address);
    case (address)
      8'h08: return 32'h0000_FFFF;
      8'h0B: return 32'h0000_7F03;
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17: return 32'h0000_3FFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  task automatic check_all_reset(input string label);
    group_begin();
    for (int i = 0; i < REG_COUNT; i++)
      check_reg(reg_address(i), reg_reset(reg_address(i)), label);
    group_end($sformatf("%s of %0d registers", label, REG_COUNT));
  endtask

  // Summary line for a group of checks
  int group_errors = 0;

  task automatic group_begin();
    group_errors = errors;
  endtask

  task automatic group_end(input string label);
    $display("check %s: %s", label, (errors == group_errors) ? "ok" : $sformatf("FAIL (%0d)", errors - group_errors));
  endtask

  int errors_made = 0;

  task automatic bad_write(input logic [7:0] address, input logic [31:0] value, input logic [7:0] code,
                           input string label);
    logic [31:0] previous;
    if (address != 8'h30 && code == 8'd4)
      read_reg(address, previous);
    write_reg(address, value);
    expect_error(code, address, label);
    errors_made = errors_made + 1;
    if (code == 8'd4)
      check_reg(address, previous, {label, ", register unchanged"});
  endtask

  task automatic good_write(input logic [7:0] address, input logic [31:0] value, input string label);
    write_reg(address, value);
    check_reg(address, value, label);
  endtask

  task automatic test_commands();
    logic [31:0] written [0:REG_COUNT-1];
    int mark;
    int p;
    load_case("restart");
    watchdog_cycles = 400000;
    power_up();
    check_hypotheses();
    check_all_reset("reset values");

    // Unknown opcodes
    group_begin();
    for (int i = 0; i < 5; i++) begin
      logic [7:0] opcode;
      opcode = (i == 0) ? 8'h00 : (i == 1) ? 8'h06 : (i == 2) ? 8'h07 : (i == 3) ? 8'h81 : 8'hFF;
      cmd_send({opcode, 8'h05, 8'h01, 8'h00});
      expect_error(8'd1, opcode, $sformatf("unknown opcode %h", opcode));
      errors_made = errors_made + 1;
    end
    check_reg(8'h05, 32'd1, "unknown opcode writes nothing");

    // WRITE with N = 0: the next word is a header again
    cmd_send(32'h0105_0000);
    expect_error(8'd2, 8'h01, "WRITE with N = 0");
    errors_made = errors_made + 1;
    check_reg(8'h05, 32'd1, "WRITE with N = 0 takes no data word");
    group_end("unknown opcodes and WRITE with N = 0");

    // Unmapped and read-only addresses
    group_begin();
    for (int i = 0; i < 8; i++) begin
      logic [7:0] address;
      address = (i == 0) ? 8'h0C : (i == 1) ? 8'h0F : (i == 2) ? 8'h18 : (i == 3) ? 8'h1F :
                (i == 4) ? 8'h28 : (i == 5) ? 8'h31 : (i == 6) ? 8'h80 : 8'hFF;
      bad_write(address, 32'h0000_0005, 8'd3, $sformatf("WRITE to unmapped %h", address));
      cmd_send({8'h02, address, 16'h0000});
      expect_error(8'd3, address, $sformatf("READ of unmapped %h", address));
      errors_made = errors_made + 1;
    end
    bad_write(8'h30, 32'd7, 8'd3, "WRITE to read-only 0x30");
    check_reg(8'h30, 32'(hypotheses), "read-only register unchanged");
    group_end("unmapped and read-only addresses");

    // Range edges
    group_begin();
    bad_write(8'h02, 32'h7EB8_51EB, 8'd4, "code_rate below range");
    good_write(8'h02, 32'h7EB8_51EC, "code_rate lowest");
    good_write(8'h02, 32'h8147_AE14, "code_rate highest");
    bad_write(8'h02, 32'h8147_AE15, 8'd4, "code_rate above range");
    bad_write(8'h03, 32'd0, 8'd4, "epoch_len 0");
    bad_write(8'h03, 32'd127, 8'd4, "epoch_len below range");
    good_write(8'h03, 32'd128, "epoch_len lowest");
    good_write(8'h03, 32'd16383, "epoch_len highest");
    bad_write(8'h03, 32'd16384, 8'd4, "epoch_len above range");
    bad_write(8'h05, 32'd0, 8'd4, "dwell below range");
    good_write(8'h05, 32'd1, "dwell lowest");
    good_write(8'h05, 32'd64, "dwell highest");
    bad_write(8'h05, 32'd65, 8'd4, "dwell above range");
    bad_write(8'h06, 32'd0, 8'd4, "windows below range");
    good_write(8'h06, 32'd1, "windows lowest");
    good_write(8'h06, 32'd20, "windows highest");
    bad_write(8'h06, 32'd21, 8'd4, "windows above range");
    good_write(8'h09, 32'd0, "hist_shift lowest");
    good_write(8'h09, 32'd12, "hist_shift highest");
    bad_write(8'h09, 32'd13, 8'd4, "hist_shift above range");
    good_write(8'h04, 32'd32767, "search_offset highest");
    good_write(8'h0A, 32'd15, "bm_shift highest");
    group_end("range edges");

    // One bad word inside a WRITE leaves the others
    group_begin();
    cmd_send(32'h0104_0300);
    cmd_send(32'h0000_1234);
    cmd_send(32'd0);
    cmd_send(32'd7);
    expect_error(8'd4, 8'h05, "bad word in a WRITE of three");
    errors_made = errors_made + 1;
    check_reg(8'h04, 32'h1234, "first word of the WRITE");
    check_reg(8'h05, 32'd64, "bad word of the WRITE");
    check_reg(8'h06, 32'd7, "last word of the WRITE");
    cmd_send(32'h010A_0300);
    cmd_send(32'd9);
    cmd_send(32'h0000_0102);
    cmd_send(32'h0000_0005);
    expect_error(8'd3, 8'h0C, "WRITE running into an unmapped address");
    errors_made = errors_made + 1;
    check_reg(8'h0A, 32'd9, "WRITE before the unmapped address");
    check_reg(8'h0B, 32'h0000_0102, "WRITE before the unmapped address");
    group_end("bad words inside a WRITE");

    // Written values, in one WRITE for each block
    group_begin();
    for (int i = 0; i < REG_COUNT - 1; i++)
      written[i] = reg_legal(reg_address(i), $urandom);
    for (int block = 0; block < 3; block++) begin
      int first;
      int count;
      first = (block == 0) ? 0 : (block == 1) ? 12 : 20;
      count = (block == 0) ? 12 : 8;
      cmd_send({8'h01, reg_address(first), 8'(count), 8'h00});
      for (int i = first; i < first + count; i++)
        cmd_send(written[i]);
    end
    for (int i = 0; i < REG_COUNT - 1; i++)
      check_reg(reg_address(i), written[i] & reg_mask(reg_address(i)), "written value");
    group_end($sformatf("written values of %0d registers", REG_COUNT - 1));

    // STATUS and ABORT when idle
    get_status();
    check(status_word[1] == 0, $sformatf("STATUS word 1 idle (%h)", status_word[1]));
    check(status_word[2] == 0 && status_word[3] == 0 && status_word[4] == 0,
          $sformatf("no sample, gap or drop counted (%0d, %0d, %0d)", status_word[2], status_word[3], status_word[4]));
    check(status_word[5] == errors_made, $sformatf("cmd_errors %0d, made %0d", status_word[5], errors_made));
    check(status_word[6] == 0 && status_word[7] == 0, "no dwell or window yet");
    mark = rx_count;
    cmd_send(C_ABORT);
    get_status();
    check(rx_count - mark == 1 && status_word[5] == errors_made, "ABORT when idle has no effect and no packet");

    // Core reset returns every register
    tick(3);
    core_rst_n = 1'b0;
    tick(6);
    release_core_with({8'h02, 8'h05, 16'h0000});
    check_hypotheses_at(8'h05, 32'd1);
    check_all_reset("reset values after core reset");
    get_status();
    check(status_word[5] == 0, "cmd_errors cleared by core reset");
    errors_made = 0;

    // Writes during a run wait for the next START
    if (exp_num[0][2] < hypotheses || config_value(8'h0B) == 32'h0)
      fail("the restart case must report a dwell");
    configure();
    start_run(0, mark);
    cmd_send(C_START);
    expect_error(8'd5, 8'h03, "START while a run is active");
    errors_made = errors_made + 1;
    write_reg(8'h0B, 32'h0);
    write_reg(8'h05, 32'd3);
    check_reg(8'h0B, 32'h0, "READ gives the configuration register");
    check_reg(8'h05, 32'd3, "READ gives the configuration register");
    get_status();
    check(status_word[1][1:0] == 2'd1, "search after START");
    while (count_type(T_DWELL, mark, rx_count) < hypotheses && !stream_done())
      tick(100);
    stream_on = 1'b0;
    cmd_send(C_ABORT);
    wait_event(2, mark, 2000, p);
    tick(50);
    check(count_type(T_DWELL, mark, rx_count) >= hypotheses,
          "a dwell reported after the write that turns reports off");
    compare_packets("run with writes during it", 0, mark, (p >= 0) ? p : rx_count, PREFIX);
    get_status();
    check(status_word[1][1:0] == 2'd0, "idle after ABORT");
    check(status_word[5] == errors_made, $sformatf("cmd_errors %0d, made %0d", status_word[5], errors_made));

    // The next run has reports and traces off
    start_run(0, mark);
    while (stream_idx < int'(config_value(8'h04)) + 12 * 2 * int'(config_value(8'h03)) && !stream_done())
      tick(100);
    stream_on = 1'b0;
    cmd_send(C_ABORT);
    wait_event(2, mark, 2000, p);
    tick(50);
    check(count_type(T_DWELL, mark, rx_count) == 0 && count_type(T_TRACE, mark, rx_count) == 0,
          "no report or trace after START with debug 0");
    check(count_type(T_EVENT, mark, rx_count) == 1, "ABORT during a run gives one EVENT");
    get_status();
    check(status_word[6] >= 1, $sformatf("dwells counted in the new run (%0d)", status_word[6]));

    // Test mode takes out the reset synchronizers, so cmd_ready follows the release at once
    // instead of after at least two synchronizer stages
    begin
      int plain;
      int bypassed;
      release_delay(plain);
      test_mode = 1'b1;
      release_delay(bypassed);
      test_mode = 1'b0;
      check(bypassed <= 1 && plain >= bypassed + 2,
            $sformatf("core reset release in test mode (%0d cycles to cmd_ready, %0d without)", bypassed, plain));
      check_reg(8'h05, 32'd1, "dwell after a core reset in test mode");
    end
  endtask

  task automatic release_delay(output int cycles);
    core_rst_n = 1'b0;
    tick(4);
    core_rst_n = 1'b1;
    cycles = 0;
    forever begin
      @(negedge core_clk);
      if (cmd_ready === 1'b1)
        break;
      cycles = cycles + 1;
      if (cycles > 50) begin
        fail("cmd_ready does not rise after a core reset");
        break;
      end
    end
    tick();
  endtask

  task automatic check_hypotheses_at(input logic [7:0] address, input logic [31:0] expected);
    int p;
    wait_reply(p);
    checks = checks + 1;
    if (rx_word[rx_pos[p]] !== {T_READ, 8'd1, 8'd0, address} || rx_word[rx_pos[p] + 1] !== expected)
      fail($sformatf("READ of %h in the first cycle after core reset: reply%s", address, rx_text(p)));
    else
      $display("check READ of %h in the first cycle after core reset: ok", address);
  endtask

  task automatic test_backpressure();
    int mark;
    int seen;
    int expected;
    int stall;
    load_case("restart");
    watchdog_cycles = longint'(sample_count[0]) * 6 + 300000;
    power_up();
    check_hypotheses();
    configure();
    start_run(0, mark);
    wait_state(2, "backpressure");

    // A long stall drops traces and fills the FIFO
    stall = 6000;
    res_ready = 1'b0;
    tick(stall);

    // Then a stretch of random ready
    for (int i = 0; i < 20000; i++) begin
      res_ready = ($urandom_range(0, 3) != 0);
      tick();
    end
    res_ready = 1'b1;
    while (!stream_done())
      tick(500);
    forever begin
      tick(2000);
      get_status();
      if (status_word[1][1:0] == 2'd0)
        break;
    end
    tick(300);
    compare_packets("backpressure", 0, mark, rx_count, SUBSEQ);
    seen = 0;
    for (int t = 0; t < 4; t++)
      seen = seen + count_type(8'hA3 + 8'(t), mark, rx_count);
    expected = exp_num[0][0] + exp_num[0][1] + exp_num[0][2] + exp_num[0][3];
    get_status();
    check(seen + int'(status_word[4]) == expected,
          $sformatf("received %0d plus dropped %0d equals expected %0d", seen, status_word[4], expected));
    check(status_word[4] > 0, "the stall dropped packets");
    check(count_type(T_DWELL, mark, rx_count) == exp_num[0][2], "no dwell report dropped");
  endtask

  // Three runs of the held stream: a reply held across the scan of dwell 0, one held near the end of
  // the scan of dwell 1, and one held across the scan of dwell 1
  task automatic test_held_reply();
    load_case("held");
    watchdog_cycles = longint'(sample_count[0]) * 12 + 200000;
    power_up();
    check_hypotheses();
    configure();
    held_run(0);
    scan_into_skipped_epoch();
    held_run(1);
  endtask

  // A STATUS reply that waits for room in the result FIFO from before dwell 0 closes until after
  // dwell 1 has closed. The scan of dwell 0 waits behind it, so dwell 1 must go unscanned and the
  // satellite that appears in dwell 1 must be selected in dwell 2, as the model's run has it.
  // With held = 1 the reply waits one dwell later, until after dwell 2 has closed, across the scan
  // of dwell 1, which selects. That scan ends after the epoch that collection skips, so it must
  // select nothing, dwell 2 must go unscanned and dwell 3 must select.
  task automatic held_run(input int held);
    int stream;
    int mark;
    int p_end;
    int hold_start;
    int hold_end;
    longint held_from;
    longint held_cycles;
    real epoch_ns;
    bit ready_seen;
    stream = held ? 3 : 0;
    hold_start = int'(info[9 + 2 * held]);
    hold_end = int'(info[10 + 2 * held]);
    start_run(0, mark);

    // Two STATUS replies fill the FIFO and the third waits. The decoder queues all three words
    // and parses one after the other, so the third reply waits once the first two are written.
    while (stream_idx < hold_start)
      tick(10);
    res_ready = 1'b0;
    for (int i = 0; i < 3; i++)
      cmd_send(C_STATUS);
    tick(30);
    held_from = cycle;
    ready_seen = 1'b0;
    while (stream_idx < hold_end) begin
      tick();
      if (cmd_ready !== 1'b0)
        ready_seen = 1'b1;
    end
    held_cycles = cycle - held_from;
    res_ready = 1'b1;
    epoch_ns = real'(config_value(8'h03)) * 4294967296.0 / real'(config_value(8'h02)) * ADC_PERIOD_NS;
    check(!ready_seen, "cmd_ready low while the third STATUS reply waits");
    check(real'(held_cycles) * core_period > epoch_ns,
          $sformatf("reply held for over an epoch (%0d cycles, epoch %0.0f ns)", held_cycles, epoch_ns));
    for (int i = 0; i < 3; i++) begin
      take_status();
      check(status_word[1] == 32'h1 && status_word[6] == held,
            $sformatf("STATUS %0d in search before dwell %0d closes (%h, %0d dwells)", i, held, status_word[1],
                      status_word[6]));
    end

    wait_event(0, mark, 40000, p_end);
    stream_on = 1'b0;
    tick(300);
    compare_packets("held reply", stream, mark, rx_count, EXACT);

    // Dwells 0 and 2 reported when held across dwell 1, dwells 0, 1 and 3 when held across dwell 2
    begin
      int reports [0:4];
      for (int d = 0; d < 5; d++)
        reports[d] = 0;
      for (int p = mark; p < rx_count; p++)
        if (rx_type[p] == T_DWELL)
          reports[(rx_word[rx_pos[p]][15:8] < 8'd4) ? rx_word[rx_pos[p]][15:8] : 4] += 1;
      check(reports[0] == hypotheses && reports[1] == hypotheses * held && reports[2] == hypotheses * (1 - held) &&
            reports[3] == hypotheses * held && reports[4] == 0,
            $sformatf("DWELL reports of dwells 0 to 3 and later: %0d, %0d, %0d, %0d, %0d", reports[0], reports[1],
                      reports[2], reports[3], reports[4]));
    end
    get_status();
    check(status_word[1][1:0] == 2'd0 && status_word[4] == 0,
          $sformatf("idle after the run and nothing dropped (%h, %0d)", status_word[1], status_word[4]));
  endtask

  function automatic int dwell_reports(input int dwell, input int p_first);
    int n = 0;
    for (int p = p_first; p < rx_count; p++)
      if (rx_type[p] == T_DWELL && int'(rx_word[rx_pos[p]][15:8]) == dwell)
        n = n + 1;
    return n;
  endfunction

  // The scan of dwell 1, which selects, held near its end by a waiting STATUS reply until the
  // dumps of epoch 3, the epoch that collection skips, have begun. The scan still ends before that
  // epoch does, so the selection must stand and the run must follow the model's run with no reply
  // held. A reply must do the holding, because a report that finds the FIFO full is dropped.
  task automatic scan_into_skipped_epoch();
    int mark;
    int p;
    int first_dump;
    int scan_end;
    first_dump = int'(info[14]);
    start_run(0, mark);

    // Hold with a dozen reports of dwell 1 to go
    while (dwell_reports(1, mark) < hypotheses - 12 && !stream_done())
      tick();
    res_ready = 1'b0;
    for (int i = 0; i < 3; i++)
      cmd_send(C_STATUS);

    // Release once a fifth of the dumps of epoch 3 are made
    while (stream_idx < first_dump + hypotheses / 5)
      tick();
    res_ready = 1'b1;
    for (int i = 0; i < 3; i++) begin
      take_status();
      check(status_word[1] == 32'h1, $sformatf("STATUS %0d in search while the scan of dwell 1 waits (%h)", i,
                                               status_word[1]));
    end
    while (dwell_reports(1, mark) < hypotheses && !stream_done())
      tick();
    scan_end = stream_idx;
    check(scan_end >= first_dump + 5 && scan_end <= first_dump + hypotheses - 5,
          $sformatf("scan of dwell 1 ends within the dumps of epoch 3 (sample %0d, dumps from %0d to %0d)", scan_end,
                    first_dump, first_dump + hypotheses - 1));

    // On past the close of dwell 2, which must not be scanned
    while (stream_idx < first_dump + hypotheses + 200)
      tick(POLL_CYCLES);
    get_status();
    check(status_word[1][1:0] == 2'd2, $sformatf("collection after the scan held into epoch 3 (%h)", status_word[1]));
    stream_on = 1'b0;
    cmd_send(C_ABORT);
    wait_event(2, mark, 2000, p);
    tick(50);
    compare_packets("scan held into epoch 3", 1, mark, (p >= 0) ? p : rx_count, PREFIX);
    check(count_type(T_DWELL, mark, rx_count) == exp_num[1][2] && status_word[4] == 0,
          $sformatf("DWELL reports of dwells 0 and 1 alone, none dropped (%0d, %0d dropped)",
                    count_type(T_DWELL, mark, rx_count), status_word[4]));
  endtask

  // ADC resets stepped over one adc_clk period against the core's sample reads, each in search with
  // the stream running into it and the stream sent again from its start after the twelfth edge.
  // Every restarted run must begin with that first sample, also when a word written before the
  // reset is read in the cycle before the core sees it.
  task automatic adc_race();
    int mark;
    int boundary [0:31];
    int events;
    int steps;
    int first;
    load_case("held");
    steps = 25;
    watchdog_cycles = cycle + 250000 + steps * 8000;
    configure();
    report_across_restart();
    mark = rx_count;
    for (int step = 0; step < steps; step++) begin
      while (stream_idx < 300)
        tick(10);
      first = rx_count;
      @(posedge adc_clk);
      #(step * ADC_PERIOD_NS / steps);
      adc_reset_restream();
      while (count_type(T_DWELL, first, rx_count) < hypotheses && !stream_done())
        tick(50);
    end
    stream_on = 1'b0;
    tick(300);

    events = 0;
    boundary[0] = mark;
    for (int p = mark; p < rx_count; p++)
      if (rx_type[p] == T_EVENT && rx_word[rx_pos[p]][15:8] == 8'd1 && events < 30) begin
        events = events + 1;
        boundary[events] = p + 1;
      end
    check(events == steps, $sformatf("one EVENT code 1 for each ADC reset (%0d, %0d)", events, steps));
    boundary[events + 1] = rx_count + 1;
    for (int i = 1; i <= events; i++)
      compare_packets($sformatf("restart %0d", i), 1, boundary[i], boundary[i + 1] - 1, PREFIX);
  endtask

  // ADC reset of two adc_clk edges and a half, then the stream again from its start at the twelfth edge
  task automatic adc_reset_restream();
    adc_rst_n = 1'b0;
    repeat (2) @(posedge adc_clk);
    stream_on = 1'b0;
    #(ADC_PERIOD_NS / 2.0);
    adc_rst_n = 1'b1;
    repeat (12) @(posedge adc_clk);
    start_stream(0);
  endtask

  // A DWELL report of dwell 0 waits behind a STATUS reply in the full result FIFO when an ADC reset
  // restarts the run, and the reply still waits when the restarted run closes its dwell 0. Queued
  // results are kept over the restart and a waiting report is never dropped, so that report must
  // leave after the restart's EVENT, and the new scan must wait for it before its first report.
  task automatic report_across_restart();
    int mark;
    int p_event;
    int held_reports;
    int seen;
    int wrong;
    int position;
    int dropped_before;
    get_status();
    dropped_before = int'(status_word[4]);
    start_run(0, mark);
    while (dwell_reports(0, mark) < 10 && !stream_done())
      tick();
    res_ready = 1'b0;
    for (int i = 0; i < 3; i++)
      cmd_send(C_STATUS);
    tick(30);
    @(posedge adc_clk);
    adc_reset_restream();

    // Release once the restarted run's dwell 0 has closed, 100 samples after word 9
    while (stream_idx < int'(info[9]) + 140)
      tick(POLL_CYCLES);
    res_ready = 1'b1;
    for (int i = 0; i < 3; i++) begin
      take_status();
      check(status_word[1] == 32'h1, $sformatf("STATUS %0d in search while a report waits over the restart (%h)",
                                               i, status_word[1]));
    end
    p_event = -1;
    while ((p_event < 0 || dwell_reports(0, p_event) < hypotheses + 1) && stream_idx < int'(info[10]) + 100) begin
      tick(POLL_CYCLES);
      p_event = find_event(1, mark);
    end
    check(p_event >= 0, "EVENT code 1 for the ADC reset with a report waiting");
    if (p_event < 0)
      return;

    // Reports before the restart, then the waiting one, then dwell 0 of the restarted run
    held_reports = count_type(T_DWELL, mark, p_event);
    compare_packets("reports before the restart", 1, mark, p_event, PREFIX);
    seen = 0;
    wrong = 0;
    for (int p = p_event + 1; p < rx_count && seen <= hypotheses; p++)
      if (rx_type[p] == T_DWELL) begin
        position = (seen == 0) ? held_reports : seen - 1;
        if (!packet_equal(p, 1, exp_pos[1][2][position])) begin
          if (wrong == 0)
            fail($sformatf("report %0d after the restart at cycle %0d: expected%s seen%s", seen, rx_cycle[p],
                           exp_text(1, exp_pos[1][2][position]), rx_text(p)));
          wrong = wrong + 1;
        end
        seen = seen + 1;
      end
    check(held_reports >= 10 && held_reports < hypotheses,
          $sformatf("ADC reset in the scan of dwell 0 (%0d reports before it)", held_reports));
    check(wrong == 0 && seen == hypotheses + 1,
          $sformatf("waiting report after the restart, then the %0d of the new dwell 0 (%0d seen, %0d wrong)",
                    hypotheses, seen, wrong));
    get_status();
    check(int'(status_word[4]) == dropped_before, $sformatf("nothing dropped over the restart (%0d)",
                                                           int'(status_word[4]) - dropped_before));
  endtask

  task automatic test_case(input string name);
    load_case(name);
    watchdog_cycles = longint'(sample_count[0] + sample_count[1]) * 6 + 300000;
    power_up();
    check_hypotheses();
    configure();
    if (sample_count[1] == 0) begin
      run_and_compare(0, name);
    end
    else begin
      int mark;
      int p;
      // First stream aborted where it ends, then a fresh run of the second
      start_run(0, mark);
      while (!stream_done())
        tick(50);
      stream_on = 1'b0;
      tick(150);
      cmd_send(C_ABORT);
      wait_event(2, mark, 2000, p);
      tick(300);
      compare_packets({name, " first run"}, 0, mark, rx_count, EXACT);
      run_and_compare(1, {name, " second run"});
    end
    get_status();
    check(status_word[3] == 0, $sformatf("no gap (%0d)", status_word[3]));
  endtask

  initial begin
    for (int i = 1; i <= 7; i++)
      status_word[i] = '0;
    void'($value$plusargs("test=%s", test_name));
    $display("test %s", test_name);
    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "adc_reset": test_adc_reset();
      "overflow": test_overflow();
      "commands": test_commands();
      "backpressure": test_backpressure();
      "held_reply": test_held_reply();
      "metrics", "fullscale", "max_epoch", "stale", "candidates": test_case(test_name);
      default: begin
        $display("FAIL unknown test %s", test_name);
        finish_fail();
      end
    endcase
    finish_test();
  end

endmodule
