// Path-metric engine. For each window it runs 64 groups (candidate, sideband,
// and 25 epoch phases) through the 25 pm_acs units, one millisecond a cycle, with
// branch terms formed from the history words of milliseconds j and j - 1. Between
// groups the units' state pairs go back to the four metric SRAMs and the next
// group's come in, and we track the best metric of each candidate and sideband
// while the write-back passes by.
module pm_engine (
  input clk,
  input rst_n,
  input scan_en,
  input run_start,
  input [3:0] bm_shift,
  input [99:0] pilot_a,
  input [99:0] pilot_b,
  input window_ready,
  input [4:0] ready_index,
  output hist_req,
  output [2:0] hist_cand,
  output [8:0] hist_addr,
  input hist_ready,
  input hist_rvalid,
  input [31:0] hist_rdata,
  output window_busy,
  output reg best_valid,
  output reg [2:0] best_cand,
  output reg best_side,
  output reg [6:0] best_phase,
  output reg best_sign,
  output reg [15:0] best_metric,
  output reg window_done,
  output reg [4:0] window_index,
  output reg [15:0] pm_cycles
);

  localparam UNITS = 25;
  localparam ROWS = 7;

  // Data secondary codes, first chip in the top bit
  localparam [19:0] CODE_E5A = 20'h842E9;
  localparam [3:0] CODE_E5B = 4'hE;

  genvar k;
  genvar x;
  genvar s;

  // Chip registers start at (25g + 99) mod 100 for the pilot, which is
  // (5g + 19) mod 20 for the data codes.
  function [19:0] data_chips;
    input side;
    input [1:0] quarter;
    integer position;
    integer chip;
    begin
      for (position = 0; position < 20; position = position + 1) begin
        chip = (position + 5 * quarter + 19) % 20;
        if (side) begin
          data_chips[position] = CODE_E5B[3 - chip % 4];
        end else begin
          data_chips[position] = CODE_E5A[19 - chip];
        end
      end
    end
  endfunction

  function [19:0] boundary_marks;
    input side;
    input [1:0] quarter;
    integer position;
    integer chip;
    begin
      for (position = 0; position < 20; position = position + 1) begin
        chip = (position + 5 * quarter + 19) % 20;
        if (side) begin
          boundary_marks[position] = (chip % 4) == 0;
        end else begin
          boundary_marks[position] = chip == 0;
        end
      end
    end
  endfunction

  // Group sequencing
  reg busy;
  reg first_window;
  reg [5:0] group;
  reg [5:0] prev_group;
  reg has_prev;
  reg final_swap;
  reg [3:0] slot;
  reg [6:0] step_count;
  reg [15:0] window_cycles;
  reg step;

  wire [2:0] cand = group[5:3];
  wire side = group[2];
  wire [1:0] quarter = group[1:0];

  wire last_step = step & (step_count == 7'd99);
  wire swap_start = busy & (slot == 4'd0);
  wire [3:0] done_slot = 4'd11;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      first_window <= 1'b0;
      group <= 6'd0;
      prev_group <= 6'd0;
      has_prev <= 1'b0;
      final_swap <= 1'b0;
      slot <= 4'd0;
      step_count <= 7'd0;
      window_index <= 5'd0;
      window_done <= 1'b0;
    end else begin
      window_done <= 1'b0;
      if (run_start) begin
        busy <= 1'b0;
      end else if (!busy) begin
        if (window_ready) begin
          busy <= 1'b1;
          first_window <= ready_index == 5'd0;
          window_index <= ready_index;
          group <= 6'd0;
          has_prev <= 1'b0;
          final_swap <= 1'b0;
          slot <= 4'd0;
          step_count <= 7'd0;
        end
      end else if (last_step) begin
        prev_group <= group;
        has_prev <= 1'b1;
        final_swap <= group == 6'd63;
        group <= group + 6'd1;
        slot <= 4'd0;
        step_count <= 7'd0;
      end else begin
        if (slot != 4'hF) begin
          slot <= slot + 4'd1;
        end
        if (step) begin
          step_count <= step_count + 7'd1;
        end
        if (final_swap && slot == done_slot) begin
          busy <= 1'b0;
          window_done <= 1'b1;
        end
      end
    end
  end

  assign window_busy = busy;

  // Window cycle count
  wire last_write = busy & final_swap & (slot == 4'd7);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_cycles <= 16'd0;
      pm_cycles <= 16'd0;
    end else begin
      if (!busy) begin
        window_cycles <= 16'd1;
      end else if (window_cycles != 16'hFFFF) begin
        window_cycles <= window_cycles + 16'd1;
      end
      if (run_start) begin
        pm_cycles <= 16'd0;
      end else if (last_write && (window_cycles + 16'd1) > pm_cycles) begin
        pm_cycles <= window_cycles + 16'd1;
      end
    end
  end

  // Metric SRAM schedule
  // Units 4r to 4r + 3 form row r, and unit k lives in SRAM k mod 4 at address
  // 7 * group + k / 4. Rows leave through the write-back registers in slots 0 to
  // 6 and are written in slots 1 to 7. Reads follow in slots 8 to 14.
  wire capture_row = busy & has_prev & (slot < 4'd7);
  wire write_row = busy & has_prev & (slot >= 4'd1) & (slot <= 4'd7);
  wire read_row = busy & ~final_swap & ~first_window & (slot >= 4'd8) & (slot <= 4'd14);
  wire zero_load = busy & ~final_swap & first_window & (slot == 4'd6);

  wire [2:0] capture_index = slot[2:0];
  wire [2:0] write_index = slot[2:0] - 3'd1;
  wire [2:0] read_index = slot[2:0];

  wire [8:0] write_base = {prev_group, 3'b000} - {3'b000, prev_group};
  wire [8:0] read_base = {group, 3'b000} - {3'b000, group};

  wire [31:0] unit_state [0:UNITS-1];
  wire [6:0] capture_select;
  wire [6:0] read_select;

  generate
    for (x = 0; x < ROWS; x = x + 1) begin : g_row_select
      assign capture_select[x] = capture_row & (capture_index == x);
      assign read_select[x] = read_row & (read_index == x);
    end
  endgenerate

  reg [31:0] wb_word [0:3];
  reg [3:0] wb_lane_valid;
  reg wb_valid;
  reg [2:0] wb_row;
  reg [5:0] wb_group;

  wire [31:0] metric_rdata [0:3];
  wire [31:0] row_word [0:3];

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_metric
      // One-hot row select, to keep wide selects out of mux4 cells
      wire [31:0] terms [0:ROWS-1];
      wire [31:0] merged [0:ROWS-1];
      for (x = 0; x < ROWS; x = x + 1) begin : g_term
        if (4 * x + s < UNITS) begin : g_used
          assign terms[x] = unit_state[4 * x + s] & {32{capture_select[x]}};
        end else begin : g_empty
          assign terms[x] = 32'd0;
        end
        if (x == 0) begin : g_first
          assign merged[x] = terms[x];
        end else begin : g_next
          assign merged[x] = merged[x - 1] | terms[x];
        end
      end
      assign row_word[s] = merged[ROWS - 1];

      always @(posedge clk) begin
        if (capture_row) begin
          wb_word[s] <= row_word[s];
        end
      end

      wire lane_writes = write_row & wb_lane_valid[s];
      wire lane_reads = read_row & ((read_index != 3'd6) | (s == 0));
      wire [8:0] metric_addr = lane_writes ? write_base + {6'd0, write_index} : read_base + {6'd0, read_index};

      sram_512x32 u_metric (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .cs(lane_writes | lane_reads),
        .we(lane_writes),
        .addr(metric_addr),
        .wdata(wb_word[s]),
        .rdata(metric_rdata[s])
      );
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_lane_valid <= 4'd0;
      wb_row <= 3'd0;
      wb_group <= 6'd0;
    end else begin
      wb_valid <= capture_row;
      if (capture_row) begin
        wb_lane_valid <= (capture_index == 3'd6) ? 4'b0001 : 4'b1111;
        wb_row <= capture_index;
        wb_group <= prev_group;
      end
    end
  end

  // Loads two cycles after each read
  reg [6:0] load_select_delay;
  reg [6:0] load_select;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_select_delay <= 7'd0;
      load_select <= 7'd0;
    end else begin
      load_select_delay <= read_select;
      load_select <= load_select_delay;
    end
  end

  wire [31:0] load_word [0:3];

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_load_word
      assign load_word[s] = metric_rdata[s] & {32{~first_window}};
    end
  endgenerate

  // History reads: for windows after the first, the last millisecond of the
  // previous window comes first and only seeds the j - 1 word.
  reg issue_active;
  reg issue_lead;
  reg [6:0] issue_ms;

  wire issue_start = busy & ~final_swap & (first_window ? (slot == 4'd0) : (slot == 4'd7));
  wire issue_grant = issue_active & hist_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_lead <= 1'b0;
      issue_ms <= 7'd0;
    end else if (run_start) begin
      issue_active <= 1'b0;
    end else if (issue_start) begin
      issue_active <= 1'b1;
      issue_lead <= ~first_window;
      issue_ms <= 7'd0;
    end else if (issue_grant) begin
      if (issue_lead) begin
        issue_lead <= 1'b0;
      end else begin
        issue_ms <= issue_ms + 7'd1;
        if (issue_ms == 7'd99) begin
          issue_active <= 1'b0;
        end
      end
    end
  end

  assign hist_req = issue_active;
  assign hist_cand = cand;
  assign hist_addr = issue_lead ? {~window_index[0], side, 7'd99} : {window_index[0], side, issue_ms};

  // Word pairs
  reg lead_pending;
  reg [31:0] last_word;
  reg [31:0] word_now;
  reg [31:0] word_before;
  reg pair_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_pending <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= hist_rvalid & ~lead_pending;
      if (issue_start) begin
        lead_pending <= ~first_window;
      end else if (hist_rvalid) begin
        lead_pending <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (issue_start && first_window) begin
      last_word <= 32'd0;
    end else if (hist_rvalid) begin
      last_word <= hist_rdata;
    end
    if (hist_rvalid) begin
      word_now <= hist_rdata;
      word_before <= last_word;
    end
  end

  // Partial products, second factor split into nibbles
  wire signed [7:0] di = word_now[7:0];
  wire signed [7:0] dq = word_now[15:8];
  wire signed [7:0] pi = word_now[23:16];
  wire signed [7:0] pq = word_now[31:24];

  wire [7:0] di_before = word_before[7:0];
  wire [7:0] dq_before = word_before[15:8];
  wire [7:0] pi_before = word_before[23:16];
  wire [7:0] pq_before = word_before[31:24];

  reg signed [11:0] pp_pi_high;
  reg signed [11:0] pp_pi_low;
  reg signed [11:0] pp_pq_high;
  reg signed [11:0] pp_pq_low;
  reg signed [11:0] pp_di_high;
  reg signed [11:0] pp_di_low;
  reg signed [11:0] pp_dq_high;
  reg signed [11:0] pp_dq_low;
  reg signed [11:0] pp_qd_high;
  reg signed [11:0] pp_qd_low;
  reg signed [11:0] pp_id_high;
  reg signed [11:0] pp_id_low;
  reg product_valid;

  always @(posedge clk) begin
    pp_pi_high <= pi * $signed(pi_before[7:4]);
    pp_pi_low <= pi * $signed({1'b0, pi_before[3:0]});
    pp_pq_high <= pq * $signed(pq_before[7:4]);
    pp_pq_low <= pq * $signed({1'b0, pq_before[3:0]});
    pp_di_high <= di * $signed(di_before[7:4]);
    pp_di_low <= di * $signed({1'b0, di_before[3:0]});
    pp_dq_high <= dq * $signed(dq_before[7:4]);
    pp_dq_low <= dq * $signed({1'b0, dq_before[3:0]});
    pp_qd_high <= pq * $signed(word_now[7:4]);
    pp_qd_low <= pq * $signed({1'b0, word_now[3:0]});
    pp_id_high <= pi * $signed(word_now[15:12]);
    pp_id_low <= pi * $signed({1'b0, word_now[11:8]});
  end

  // Products Tpp, Tdd, Tdp
  reg signed [16:0] t_pp;
  reg signed [16:0] t_dd;
  reg signed [16:0] t_dp;
  reg sum_valid;

  always @(posedge clk) begin
    t_pp <= ({pp_pi_high[11], pp_pi_high, 4'd0} + {{5{pp_pi_low[11]}}, pp_pi_low}) + ({pp_pq_high[11], pp_pq_high, 4'd0} + {{5{pp_pq_low[11]}}, pp_pq_low});
    t_dd <= ({pp_di_high[11], pp_di_high, 4'd0} + {{5{pp_di_low[11]}}, pp_di_low}) + ({pp_dq_high[11], pp_dq_high, 4'd0} + {{5{pp_dq_low[11]}}, pp_dq_low});
    t_dp <= ({pp_qd_high[11], pp_qd_high, 4'd0} + {{5{pp_qd_low[11]}}, pp_qd_low}) - ({pp_id_high[11], pp_id_high, 4'd0} + {{5{pp_id_low[11]}}, pp_id_low});
  end

  // Scale and limit to -5..5
  function [3:0] limit_five;
    input signed [16:0] value;
    begin
      if (value > 17'sd5) begin
        limit_five = 4'd5;
      end else if (value < -17'sd5) begin
        limit_five = 4'b1011;
      end else begin
        limit_five = value[3:0];
      end
    end
  endfunction

  // Local copy of the working shift, which only changes at a start
  reg [3:0] term_shift;

  always @(posedge clk) begin
    term_shift <= bm_shift;
  end

  wire [3:0] a_limited = limit_five(t_pp >>> term_shift);
  wire [3:0] b_limited = limit_five(t_dd >>> term_shift);
  wire [3:0] c_limited = limit_five(t_dp >>> term_shift);

  reg [3:0] term_a;
  reg [3:0] term_a_neg;
  reg [3:0] term_b;
  reg [3:0] term_b_neg;
  reg [3:0] term_c;
  reg [3:0] term_c_neg;
  reg term_valid;

  always @(posedge clk) begin
    term_a <= a_limited;
    term_a_neg <= 4'd0 - a_limited;
    term_b <= b_limited;
    term_b_neg <= 4'd0 - b_limited;
    term_c <= c_limited;
    term_c_neg <= 4'd0 - c_limited;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      term_valid <= 1'b0;
      step <= 1'b0;
    end else begin
      product_valid <= pair_valid;
      sum_valid <= product_valid;
      term_valid <= sum_valid;
      step <= term_valid;
    end
  end

  // Chip registers
  reg [99:0] pilot_chips;
  reg [19:0] data_code;
  reg [19:0] marks;
  reg [6:0] term_count;

  wire [99:0] pilot_side = side ? pilot_b : pilot_a;
  wire [3:0] quarter_select = 4'b0001 << quarter;
  wire [99:0] pilot_start;

  generate
    for (x = 0; x < 100; x = x + 1) begin : g_pilot_start
      assign pilot_start[x] = (quarter_select[0] & pilot_side[(x + 99) % 100])
        | (quarter_select[1] & pilot_side[(x + 24) % 100])
        | (quarter_select[2] & pilot_side[(x + 49) % 100])
        | (quarter_select[3] & pilot_side[(x + 74) % 100]);
    end
  endgenerate

  wire [7:0] group_select = 8'd1 << group[2:0];
  wire [19:0] data_start = ({20{group_select[0]}} & data_chips(1'b0, 2'd0))
    | ({20{group_select[1]}} & data_chips(1'b0, 2'd1))
    | ({20{group_select[2]}} & data_chips(1'b0, 2'd2))
    | ({20{group_select[3]}} & data_chips(1'b0, 2'd3))
    | ({20{group_select[4]}} & data_chips(1'b1, 2'd0))
    | ({20{group_select[5]}} & data_chips(1'b1, 2'd1))
    | ({20{group_select[6]}} & data_chips(1'b1, 2'd2))
    | ({20{group_select[7]}} & data_chips(1'b1, 2'd3));
  wire [19:0] marks_start = ({20{group_select[0]}} & boundary_marks(1'b0, 2'd0))
    | ({20{group_select[1]}} & boundary_marks(1'b0, 2'd1))
    | ({20{group_select[2]}} & boundary_marks(1'b0, 2'd2))
    | ({20{group_select[3]}} & boundary_marks(1'b0, 2'd3))
    | ({20{group_select[4]}} & boundary_marks(1'b1, 2'd0))
    | ({20{group_select[5]}} & boundary_marks(1'b1, 2'd1))
    | ({20{group_select[6]}} & boundary_marks(1'b1, 2'd2))
    | ({20{group_select[7]}} & boundary_marks(1'b1, 2'd3));

  wire chips_clk;

  clk_gate u_chips_gate (
    .clk(clk),
    .enable(swap_start | term_valid),
    .test_enable(scan_en),
    .gclk(chips_clk)
  );

  always @(posedge chips_clk) begin
    if (swap_start) begin
      pilot_chips <= pilot_start;
      data_code <= data_start;
      marks <= marks_start;
    end else begin
      pilot_chips <= {pilot_chips[0], pilot_chips[99:1]};
      data_code <= {data_code[0], data_code[19:1]};
      marks <= {marks[0], marks[19:1]};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_count <= 7'd0;
    end else if (swap_start) begin
      term_count <= 7'd0;
    end else if (term_valid) begin
      term_count <= term_count + 7'd1;
    end
  end

  // Millisecond 0 of the first window is never a boundary
  wire boundary_allowed = ~(first_window & (term_count == 7'd0));

  // Add-compare-select units
  generate
    for (k = 0; k < UNITS; k = k + 1) begin : g_unit
      pm_acs u_acs (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .term_valid(term_valid),
        .term_a(term_a),
        .term_a_neg(term_a_neg),
        .term_b(term_b),
        .term_b_neg(term_b_neg),
        .term_c(term_c),
        .term_c_neg(term_c_neg),
        .flip_a(pilot_chips[k] ^ pilot_chips[k + 1]),
        .flip_b(data_code[k % 20] ^ data_code[(k + 1) % 20]),
        .flip_c(pilot_chips[k + 1] ^ data_code[(k + 1) % 20]),
        .boundary(marks[(k + 1) % 20] & boundary_allowed),
        .load(zero_load | load_select[k / 4]),
        .load_word(load_word[k % 4]),
        .state_word(unit_state[k])
      );
    end
  endgenerate

  // Best of each row
  reg [15:0] lane_metric [0:3];
  reg [3:0] lane_sign;
  reg [3:1] lane_valid;
  reg [6:0] lane_phase_base;
  reg row_valid;
  reg row_last;
  reg [5:0] row_group;

  wire [6:0] wb_phase_base = ({5'd0, wb_group[1:0]} * 7'd25) + {2'd0, wb_row, 2'b00};

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_lane_pick
      wire [15:0] plus_metric = wb_word[s][15:0];
      wire [15:0] minus_metric = wb_word[s][31:16];
      wire minus_wins = $signed(minus_metric) > $signed(plus_metric);

      always @(posedge clk) begin
        lane_metric[s] <= minus_wins ? minus_metric : plus_metric;
        lane_sign[s] <= minus_wins;
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      lane_valid <= 3'd0;
      row_last <= 1'b0;
      row_group <= 6'd0;
      lane_phase_base <= 7'd0;
    end else begin
      row_valid <= wb_valid;
      lane_valid <= wb_lane_valid[3:1];
      row_last <= wb_row == 3'd6;
      row_group <= wb_group;
      lane_phase_base <= wb_phase_base;
    end
  end

  // Pairs, lower phase first on ties
  reg [15:0] pair_metric [0:1];
  reg [1:0] pair_sign;
  reg pair_second_valid;
  reg [6:0] pair_phase [0:1];
  reg pair_row_valid;
  reg pair_last;
  reg [5:0] pair_group;

  generate
    for (s = 0; s < 2; s = s + 1) begin : g_pair_pick
      wire right_wins = lane_valid[2 * s + 1] & $signed(lane_metric[2 * s + 1]) > $signed(lane_metric[2 * s]);

      always @(posedge clk) begin
        pair_metric[s] <= right_wins ? lane_metric[2 * s + 1] : lane_metric[2 * s];
        pair_sign[s] <= right_wins ? lane_sign[2 * s + 1] : lane_sign[2 * s];
        pair_phase[s] <= lane_phase_base + (right_wins ? 7'd2 * s + 7'd1 : 7'd2 * s);
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_row_valid <= 1'b0;
      pair_second_valid <= 1'b0;
      pair_last <= 1'b0;
      pair_group <= 6'd0;
    end else begin
      pair_row_valid <= row_valid;
      pair_second_valid <= lane_valid[2];
      pair_last <= row_last;
      pair_group <= row_group;
    end
  end

  reg [15:0] row_best_metric;
  reg row_best_sign;
  reg [6:0] row_best_phase;
  reg row_best_valid;
  reg row_best_last;
  reg [5:0] row_best_group;

  wire second_pair_wins = pair_second_valid & $signed(pair_metric[1]) > $signed(pair_metric[0]);

  always @(posedge clk) begin
    row_best_metric <= second_pair_wins ? pair_metric[1] : pair_metric[0];
    row_best_sign <= second_pair_wins ? pair_sign[1] : pair_sign[0];
    row_best_phase <= second_pair_wins ? pair_phase[1] : pair_phase[0];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_best_valid <= 1'b0;
      row_best_last <= 1'b0;
      row_best_group <= 6'd0;
    end else begin
      row_best_valid <= pair_row_valid;
      row_best_last <= pair_last;
      row_best_group <= pair_group;
    end
  end

  // Running best of a candidate and sideband
  reg [15:0] run_metric;
  reg run_sign;
  reg [6:0] run_phase;
  reg run_open;

  wire row_wins = ~run_open | ($signed(row_best_metric) > $signed(run_metric));
  wire [15:0] merged_metric = row_wins ? row_best_metric : run_metric;
  wire merged_sign = row_wins ? row_best_sign : run_sign;
  wire [6:0] merged_phase = row_wins ? row_best_phase : run_phase;
  wire side_complete = row_best_valid & row_best_last & (row_best_group[1:0] == 2'd3);

  always @(posedge clk) begin
    if (row_best_valid) begin
      run_metric <= merged_metric;
      run_sign <= merged_sign;
      run_phase <= merged_phase;
    end
    if (side_complete) begin
      best_metric <= merged_metric;
      best_sign <= merged_sign;
      best_phase <= merged_phase;
      best_cand <= row_best_group[5:3];
      best_side <= row_best_group[2];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_open <= 1'b0;
      best_valid <= 1'b0;
    end else begin
      best_valid <= side_complete;
      if (run_start) begin
        run_open <= 1'b0;
      end else if (side_complete) begin
        run_open <= 1'b0;
      end else if (row_best_valid) begin
        run_open <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // Every step must come after the group's last state load
  reg group_loaded;

  always @(posedge clk) begin
    if (window_ready || last_step) begin
      group_loaded <= 1'b0;
    end else if (zero_load || load_select[6]) begin
      group_loaded <= 1'b1;
    end
    if (step && !group_loaded) begin
      $error("pm_engine: step before the group's state pairs were loaded");
    end
    if (busy && window_ready) begin
      $error("pm_engine: window ready while the previous window runs");
    end
  end
`endif

endmodule
