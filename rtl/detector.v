// Dump assembly, numbering and search power. Dump words are gathered in two
// slots, the complete dump is numbered and passed on, and its power is added
// into the dwell's half of the 256x32 SRAM by read-modify-write. When a dwell
// closes, a scan of its half picks up to eight candidates and sends the DWELL
// reports, while the next dwell sums into the other half.
module detector #(
  parameter N_LANES = 20
) (
  input clk,
  input rst_n,
  input scan_en,
  input run_start,
  input run_active,
  input collecting,
  input [6:0] dwell,
  input [31:0] det_threshold,
  // Bits 7 to 2 of debug are not defined
  /* verilator lint_off UNUSEDSIGNAL */
  input [14:0] debug,
  /* verilator lint_on UNUSEDSIGNAL */
  input dump_valid,
  input [6:0] dump_tag,
  input [1:0] dump_index,
  input [39:0] dump_data,
  output reg full_valid,
  output reg [6:0] full_tag,
  output reg [15:0] full_number,
  output reg [159:0] full_values,
  output reg epoch_done,
  output reg [15:0] epoch_number,
  output reg select_done,
  output reg [3:0] cand_count,
  output [55:0] cand_tags,
  output [255:0] cand_sums,
  output reg [15:0] collect_first,
  output reg dwell_pkt_valid,
  output [255:0] dwell_pkt_words,
  output [3:0] dwell_pkt_length,
  input dwell_pkt_taken,
  input dwell_pkt_dropped,
  output reg trace_pkt_valid,
  output [255:0] trace_pkt_words,
  output [3:0] trace_pkt_length,
  input trace_pkt_taken,
  input trace_pkt_dropped,
  output trace_idle,
  output reg trace_lost
);

  localparam HYPOTHESES = 5 * N_LANES;
  localparam [6:0] LAST_HYPOTHESIS = HYPOTHESES - 1;

  genvar g;
  genvar i;

  // Dump assembly
  reg [1:0] slot_busy;
  reg [6:0] slot_tag [0:1];
  wire [239:0] slot_values;

  wire word_in = dump_valid & run_active;
  wire starts = word_in & (dump_index == 2'd0);
  wire [1:0] tag_match;

  assign tag_match[0] = slot_busy[0] & (slot_tag[0] == dump_tag);
  assign tag_match[1] = slot_busy[1] & (slot_tag[1] == dump_tag);

  wire new_slot = slot_busy[0];
  wire word_slot = starts ? new_slot : tag_match[1];
  wire completes = word_in & (dump_index == 2'd3);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= 2'b00;
    end else if (run_start) begin
      slot_busy <= 2'b00;
    end else begin
      if (starts) begin
        slot_busy[new_slot] <= 1'b1;
      end
      if (completes) begin
        slot_busy[word_slot] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (starts) begin
      slot_tag[new_slot] <= dump_tag;
    end
  end

  generate
    for (g = 0; g < 2; g = g + 1) begin : g_slot
      for (i = 0; i < 3; i = i + 1) begin : g_word
        wire word_clk;

        clk_gate u_word_gate (
          .clk(clk),
          .enable(word_in & (word_slot == g) & (dump_index == i)),
          .test_enable(scan_en),
          .gclk(word_clk)
        );

        reg [39:0] word_value;

        always @(posedge word_clk) begin
          word_value <= dump_data;
        end

        assign slot_values[120 * g + 40 * i +: 40] = word_value;
      end
    end
  endgenerate

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (starts && slot_busy == 2'b11) begin
      $error("detector: a third dump started while two are in flight");
    end
    if (word_in && dump_index != 2'd0 && tag_match == 2'b00) begin
      $error("detector: dump word of hypothesis %0d without its first word", dump_tag);
    end
  end
`endif

  // Dump, epoch and dwell numbering
  reg [15:0] epoch;
  reg [6:0] dump_count;
  reg [6:0] dwell_position;
  reg [7:0] dwell_index;
  reg [7:0] closing_index;
  reg [15:0] closing_epoch;

  wire epoch_complete = dump_count == LAST_HYPOTHESIS;
  wire dwell_last_epoch = dwell_position == (dwell - 7'd1);
  wire dwell_closes = completes & epoch_complete & dwell_last_epoch;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= 16'd1;
      dump_count <= 7'd0;
      dwell_position <= 7'd0;
      dwell_index <= 8'd0;
      closing_index <= 8'd0;
      closing_epoch <= 16'd0;
      full_valid <= 1'b0;
      full_tag <= 7'd0;
      full_number <= 16'd0;
      epoch_done <= 1'b0;
      epoch_number <= 16'd0;
    end else begin
      full_valid <= completes & ~run_start;
      epoch_done <= completes & epoch_complete & ~run_start;
      if (run_start) begin
        epoch <= 16'd1;
        dump_count <= 7'd0;
        dwell_position <= 7'd0;
        dwell_index <= 8'd0;
      end else if (completes) begin
        full_tag <= dump_tag;
        full_number <= epoch;
        if (epoch_complete) begin
          epoch_number <= epoch;
          dump_count <= 7'd0;
          epoch <= epoch + 16'd1;
          if (dwell_last_epoch) begin
            dwell_position <= 7'd0;
            dwell_index <= dwell_index + 8'd1;
            closing_index <= dwell_index;
            closing_epoch <= epoch;
          end else begin
            dwell_position <= dwell_position + 7'd1;
          end
        end else begin
          dump_count <= dump_count + 7'd1;
        end
      end
    end
  end

  wire full_clk;

  clk_gate u_full_gate (
    .clk(clk),
    .enable(completes),
    .test_enable(scan_en),
    .gclk(full_clk)
  );

  always @(posedge full_clk) begin
    full_values <= {dump_data, slot_values[120 * word_slot +: 120]};
  end

  // Power of each word, two values of v >>> 8 squared
  function [11:0] magnitude;
    input [11:0] value;
    begin
      magnitude = value[11] ? 12'd0 - value : value;
    end
  endfunction

  reg [11:0] mag_low;
  reg [11:0] mag_high;
  reg [8:0] product_low [0:5];
  reg [8:0] product_high [0:5];
  reg [11:0] part_low [0:2];
  reg [11:0] part_high [0:2];
  reg [22:0] square_low;
  reg [22:0] square_high;
  reg [23:0] word_power;
  reg [25:0] slot_power [0:1];

  reg [4:0] power_valid;
  reg power_slot [0:4];
  reg [1:0] power_index [0:4];
  reg [6:0] power_tag [0:4];
  reg [2:0] power_flags [0:4];

  wire counts = run_active & ~collecting;
  wire [2:0] word_flags = {dwell_closes, dwell_position == 7'd0, dwell_index[0]};

  // Each 6x6 product is taken as two 6x3 products and added a cycle later,
  // because the whole multiply does not fit a cycle at the slow corner.
  always @(posedge clk) begin
    mag_low <= magnitude(dump_data[19:8]);
    mag_high <= magnitude(dump_data[39:28]);

    product_low[0] <= mag_low[11:6] * mag_low[11:9];
    product_low[1] <= mag_low[11:6] * mag_low[8:6];
    product_low[2] <= mag_low[11:6] * mag_low[5:3];
    product_low[3] <= mag_low[11:6] * mag_low[2:0];
    product_low[4] <= mag_low[5:0] * mag_low[5:3];
    product_low[5] <= mag_low[5:0] * mag_low[2:0];
    product_high[0] <= mag_high[11:6] * mag_high[11:9];
    product_high[1] <= mag_high[11:6] * mag_high[8:6];
    product_high[2] <= mag_high[11:6] * mag_high[5:3];
    product_high[3] <= mag_high[11:6] * mag_high[2:0];
    product_high[4] <= mag_high[5:0] * mag_high[5:3];
    product_high[5] <= mag_high[5:0] * mag_high[2:0];

    part_low[0] <= {product_low[0], 3'd0} + {3'd0, product_low[1]};
    part_low[1] <= {product_low[2], 3'd0} + {3'd0, product_low[3]};
    part_low[2] <= {product_low[4], 3'd0} + {3'd0, product_low[5]};
    part_high[0] <= {product_high[0], 3'd0} + {3'd0, product_high[1]};
    part_high[1] <= {product_high[2], 3'd0} + {3'd0, product_high[3]};
    part_high[2] <= {product_high[4], 3'd0} + {3'd0, product_high[5]};

    square_low <= {part_low[0][10:0], 12'd0} + {4'd0, part_low[1], 7'd0} + {11'd0, part_low[2]};
    square_high <= {part_high[0][10:0], 12'd0} + {4'd0, part_high[1], 7'd0} + {11'd0, part_high[2]};
    word_power <= {1'b0, square_low} + {1'b0, square_high};
  end

  always @(posedge clk) begin
    power_slot[0] <= word_slot;
    power_index[0] <= dump_index;
    power_tag[0] <= dump_tag;
    power_flags[0] <= word_flags;
  end

  generate
    for (i = 1; i < 5; i = i + 1) begin : g_power_stage
      always @(posedge clk) begin
        power_slot[i] <= power_slot[i - 1];
        power_index[i] <= power_index[i - 1];
        power_tag[i] <= power_tag[i - 1];
        power_flags[i] <= power_flags[i - 1];
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 5'd0;
    end else begin
      power_valid <= {power_valid[3:0], word_in & counts & ~run_start};
    end
  end

  wire power_word = power_valid[4];
  wire power_slot_bit = power_slot[4];
  wire [25:0] power_total = (power_index[4] == 2'd0) ? {2'd0, word_power} : slot_power[power_slot_bit] + {2'd0, word_power};

  always @(posedge clk) begin
    if (power_word) begin
      slot_power[power_slot_bit] <= power_total;
    end
  end

  // Read-modify-write queue
  reg [35:0] queue [0:3];
  reg [1:0] queue_head;
  reg [1:0] queue_tail;
  reg [2:0] queue_fill;

  wire push = power_word & (power_index[4] == 2'd3);
  wire [35:0] push_entry = {power_tag[4], power_flags[4], power_total};
  wire [35:0] head_entry = queue[queue_head];
  wire [6:0] head_tag = head_entry[35:29];
  wire head_closes = head_entry[28];
  wire head_first = head_entry[27];
  wire head_half = head_entry[26];
  wire [25:0] head_power = head_entry[25:0];

  // Port schedule
  reg [2:0] rmw_valid;
  reg [6:0] rmw_tag [1:3];
  reg [2:1] rmw_first;
  reg [3:1] rmw_half;
  reg [3:1] rmw_closes;
  reg [25:0] rmw_power [1:2];
  reg [31:0] rmw_sum;
  reg [1:0] scan_read_valid;

  reg scan_request;
  reg [6:0] scan_hypothesis;
  reg scan_half;

  wire write_due = rmw_valid[2];
  wire issue_rmw = ~write_due & (queue_fill != 3'd0);
  wire issue_scan = ~write_due & (queue_fill == 3'd0) & scan_request;
  wire [31:0] power_rdata;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_fill <= 3'd0;
      rmw_valid <= 3'd0;
      scan_read_valid <= 2'd0;
    end else if (run_start) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_fill <= 3'd0;
      rmw_valid <= 3'd0;
      scan_read_valid <= 2'd0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (issue_rmw) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_fill <= queue_fill + {2'd0, push} - {2'd0, issue_rmw};
      rmw_valid <= {rmw_valid[1:0], issue_rmw};
      scan_read_valid <= {scan_read_valid[0], issue_scan};
    end
  end

  always @(posedge clk) begin
    if (push) begin
      queue[queue_tail] <= push_entry;
    end
    rmw_tag[1] <= head_tag;
    rmw_first[1] <= head_first;
    rmw_half[1] <= head_half;
    rmw_closes[1] <= head_closes;
    rmw_power[1] <= head_power;
    rmw_tag[2] <= rmw_tag[1];
    rmw_first[2] <= rmw_first[1];
    rmw_half[2] <= rmw_half[1];
    rmw_closes[2] <= rmw_closes[1];
    rmw_power[2] <= rmw_power[1];
    rmw_tag[3] <= rmw_tag[2];
    rmw_half[3] <= rmw_half[2];
    rmw_closes[3] <= rmw_closes[2];
    rmw_sum <= rmw_first[2] ? {6'd0, rmw_power[2]} : power_rdata + {6'd0, rmw_power[2]};
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (push && queue_fill == 3'd4) begin
      $error("detector: power queue overflow");
    end
  end
`endif

  wire [7:0] power_addr = write_due ? {rmw_half[3], rmw_tag[3]}
    : issue_rmw ? {head_half, head_tag}
    : {scan_half, scan_hypothesis};

  sram_256x32 u_power (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cs(write_due | issue_rmw | issue_scan),
    .we(write_due),
    .addr(power_addr),
    .wdata(rmw_sum),
    .rdata(power_rdata)
  );

  wire dwell_written = write_due & rmw_closes[3];

  // Candidate scan
  localparam [2:0] SCAN_IDLE = 3'd0;
  localparam [2:0] SCAN_READ = 3'd1;
  localparam [2:0] SCAN_WAIT = 3'd2;
  localparam [2:0] SCAN_COMPARE = 3'd3;
  localparam [2:0] SCAN_INSERT = 3'd4;
  localparam [2:0] SCAN_DONE = 3'd5;

  reg [2:0] scan_state;
  reg [31:0] scan_sum;
  reg [7:0] scan_dwell;
  reg [15:0] scan_epoch;
  reg [7:0] list_valid;
  reg [6:0] list_tag [0:7];
  reg [31:0] list_sum [0:7];

  wire report_dwells = debug[0];
  wire pass_now;
  wire insert = (scan_state == SCAN_INSERT) & pass_now;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_state <= SCAN_IDLE;
      scan_request <= 1'b0;
      scan_hypothesis <= 7'd0;
      scan_half <= 1'b0;
      scan_dwell <= 8'd0;
      scan_epoch <= 16'd0;
      list_valid <= 8'd0;
      cand_count <= 4'd0;
      select_done <= 1'b0;
      collect_first <= 16'd0;
    end else begin
      select_done <= 1'b0;
      if (run_start) begin
        scan_state <= SCAN_IDLE;
        scan_request <= 1'b0;
      end else begin
        case (scan_state)
          SCAN_IDLE: begin
            // A dwell that closes while the previous scan still runs is not
            // scanned. A scan takes about six cycles a hypothesis, well inside
            // the shortest epoch, unless DWELL reports are held up at the link.
            if (dwell_written && run_active && !collecting) begin
              scan_state <= SCAN_READ;
              scan_hypothesis <= 7'd0;
              scan_half <= rmw_half[3];
              scan_dwell <= closing_index;
              scan_epoch <= closing_epoch;
              list_valid <= 8'd0;
              cand_count <= 4'd0;
            end
          end
          SCAN_READ: begin
            if (issue_scan) begin
              scan_request <= 1'b0;
              scan_state <= SCAN_WAIT;
            end else if (!(report_dwells && dwell_pkt_valid)) begin
              scan_request <= 1'b1;
            end
          end
          SCAN_WAIT: begin
            if (scan_read_valid[1]) begin
              scan_state <= SCAN_COMPARE;
            end
          end
          SCAN_COMPARE: begin
            scan_state <= SCAN_INSERT;
          end
          SCAN_INSERT: begin
            if (pass_now) begin
              list_valid <= {list_valid[6:0], 1'b1};
              if (cand_count != 4'd8) begin
                cand_count <= cand_count + 4'd1;
              end
            end
            if (scan_hypothesis == LAST_HYPOTHESIS) begin
              scan_state <= SCAN_DONE;
            end else begin
              scan_hypothesis <= scan_hypothesis + 7'd1;
              scan_state <= SCAN_READ;
            end
          end
          SCAN_DONE: begin
            // Collection starts when the epoch after the selecting dwell ends. A
            // scan held up past that point selects nothing, or the history
            // would wait for an epoch that has gone by.
            if (epoch_number == scan_epoch && !(completes && epoch_complete)) begin
              select_done <= 1'b1;
              collect_first <= scan_epoch + 16'd2;
            end
            scan_state <= SCAN_IDLE;
          end
          default: begin
            scan_state <= SCAN_IDLE;
          end
        endcase
      end
    end
  end

  always @(posedge clk) begin
    if (scan_read_valid[1]) begin
      scan_sum <= power_rdata;
    end
  end

  // Sorted list, largest first. A new sum goes below every entry at least as
  // large, so equal sums keep the lower hypothesis first.
  // The 32-bit compares are split into 16-bit halves that are registered in
  // SCAN_COMPARE and joined in SCAN_INSERT. The sums do not change between the
  // two states, so the half registers need no enable.
  reg [8:0] upper_greater;
  reg [8:0] upper_equal;
  reg [8:0] lower_at_least;
  wire [7:0] list_greater;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_greater
      always @(posedge clk) begin
        upper_greater[i] <= list_sum[i][31:16] > scan_sum[31:16];
        upper_equal[i] <= list_sum[i][31:16] == scan_sum[31:16];
        lower_at_least[i] <= list_sum[i][15:0] >= scan_sum[15:0];
      end

      assign list_greater[i] = list_valid[i] & (upper_greater[i] | (upper_equal[i] & lower_at_least[i]));
    end
  endgenerate

  // Threshold in the same halves
  // The working threshold comes from across the die and only changes at a
  // start, so a local copy a cycle late takes the wire out of the compare.
  reg [31:0] threshold;

  always @(posedge clk) begin
    threshold <= det_threshold;
    upper_greater[8] <= scan_sum[31:16] > threshold[31:16];
    upper_equal[8] <= scan_sum[31:16] == threshold[31:16];
    lower_at_least[8] <= scan_sum[15:0] >= threshold[15:0];
  end

  assign pass_now = upper_greater[8] | (upper_equal[8] & lower_at_least[8]);

  wire list_clk;

  clk_gate u_list_gate (
    .clk(clk),
    .enable(insert),
    .test_enable(scan_en),
    .gclk(list_clk)
  );

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_list
      if (i == 0) begin : g_top
        always @(posedge list_clk) begin
          if (!list_greater[0]) begin
            list_tag[0] <= scan_hypothesis;
            list_sum[0] <= scan_sum;
          end
        end
      end else begin : g_rest
        always @(posedge list_clk) begin
          if (list_greater[i - 1] && !list_greater[i]) begin
            list_tag[i] <= scan_hypothesis;
            list_sum[i] <= scan_sum;
          end else if (!list_greater[i - 1]) begin
            list_tag[i] <= list_tag[i - 1];
            list_sum[i] <= list_sum[i - 1];
          end
        end
      end

      assign cand_tags[7 * i +: 7] = list_tag[i];
      assign cand_sums[32 * i +: 32] = list_sum[i];
    end
  endgenerate

  // DWELL reports
  reg [63:0] dwell_words;
  wire dwell_load = (scan_state == SCAN_INSERT) & report_dwells;
  wire dwell_clk;

  clk_gate u_dwell_gate (
    .clk(clk),
    .enable(dwell_load),
    .test_enable(scan_en),
    .gclk(dwell_clk)
  );

  always @(posedge dwell_clk) begin
    dwell_words <= {scan_sum, 8'hA5, 8'd1, scan_dwell, 1'b0, scan_hypothesis};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_pkt_valid <= 1'b0;
    end else if (dwell_load) begin
      dwell_pkt_valid <= 1'b1;
    end else if (dwell_pkt_taken || dwell_pkt_dropped) begin
      dwell_pkt_valid <= 1'b0;
    end
  end

  assign dwell_pkt_words = {192'd0, dwell_words};
  assign dwell_pkt_length = 4'd2;

  // TRACE reports from the full dump register
  reg trace_hit;
  reg [191:0] trace_words;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_hit <= 1'b0;
    end else begin
      trace_hit <= completes & ~run_start & debug[1] & (dump_tag == debug[14:8]);
    end
  end

  wire trace_load = trace_hit & (~trace_pkt_valid | trace_pkt_taken | trace_pkt_dropped);
  wire trace_clk;

  clk_gate u_trace_gate (
    .clk(clk),
    .enable(trace_load),
    .test_enable(scan_en),
    .gclk(trace_clk)
  );

  always @(posedge trace_clk) begin
    trace_words <= {full_values, 8'hA6, 8'd5, full_number[7:0], 1'b0, full_tag};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_pkt_valid <= 1'b0;
      trace_lost <= 1'b0;
    end else begin
      trace_lost <= trace_hit & ~trace_load;
      if (trace_load) begin
        trace_pkt_valid <= 1'b1;
      end else if (trace_pkt_taken || trace_pkt_dropped) begin
        trace_pkt_valid <= 1'b0;
      end
    end
  end

  assign trace_pkt_words = {64'd0, trace_words};
  assign trace_pkt_length = 4'd6;
  assign trace_idle = ~trace_pkt_valid & ~trace_hit;

endmodule
