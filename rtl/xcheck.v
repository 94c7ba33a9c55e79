// Sideband agreement and RESULT packets. The engine gives each candidate's E5a
// best and then its E5b best, so we hold the E5a best and decide when the E5b
// best arrives. A valid candidate is reported once a run, the first time both
// sidebands agree on the phase and both metrics reach pm_threshold.
module xcheck (
  input clk,
  input rst_n,
  input scan_en,
  input run_start,
  input [15:0] pm_threshold,
  input [3:0] cand_count,
  input [55:0] cand_tags,
  input [255:0] cand_sums,
  input best_valid,
  input [2:0] best_cand,
  input best_side,
  input [6:0] best_phase,
  input best_sign,
  input [15:0] best_metric,
  input [4:0] window_index,
  output reg pkt_valid,
  output [255:0] pkt_words,
  output [3:0] pkt_length,
  input pkt_taken,
  input pkt_dropped,
  output results_idle,
  output reg result_lost
);

  // E5a best of the current candidate
  reg [6:0] phase_a;
  reg sign_a;
  reg [15:0] metric_a;

  always @(posedge clk) begin
    if (best_valid && !best_side) begin
      phase_a <= best_phase;
      sign_a <= best_sign;
      metric_a <= best_metric;
    end
  end

  // Decision on the E5b best
  reg [7:0] reported;
  reg decide;
  reg agree;
  reg [2:0] cand;
  reg [6:0] phase_b;
  reg sign_b;
  reg [15:0] metric_b;

  wire both_pass = ($signed(metric_a) >= $signed(pm_threshold)) & ($signed(best_metric) >= $signed(pm_threshold));
  wire eligible = ({1'b0, best_cand} < cand_count) & ~reported[best_cand];

  always @(posedge clk) begin
    if (best_valid && best_side) begin
      cand <= best_cand;
      phase_b <= best_phase;
      sign_b <= best_sign;
      metric_b <= best_metric;
      agree <= (best_phase == phase_a) & both_pass & eligible;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide <= 1'b0;
    end else begin
      decide <= best_valid & best_side & ~run_start;
    end
  end

  wire produce = decide & agree;
  wire load = produce & (~pkt_valid | pkt_taken | pkt_dropped);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reported <= 8'd0;
      pkt_valid <= 1'b0;
      result_lost <= 1'b0;
    end else begin
      result_lost <= produce & ~load;
      if (run_start) begin
        reported <= 8'd0;
      end else if (produce) begin
        reported[cand] <= 1'b1;
      end
      if (load) begin
        pkt_valid <= 1'b1;
      end else if (pkt_taken || pkt_dropped) begin
        pkt_valid <= 1'b0;
      end
    end
  end

  // Packet
  wire [7:0] cand_select = 8'd1 << cand;
  wire [6:0] tag_terms [0:7];
  wire [31:0] sum_terms [0:7];
  wire [6:0] tag_merged [0:7];
  wire [31:0] sum_merged [0:7];

  genvar c;

  generate
    for (c = 0; c < 8; c = c + 1) begin : g_select
      assign tag_terms[c] = cand_tags[7 * c +: 7] & {7{cand_select[c]}};
      assign sum_terms[c] = cand_sums[32 * c +: 32] & {32{cand_select[c]}};
      if (c == 0) begin : g_first
        assign tag_merged[c] = tag_terms[c];
        assign sum_merged[c] = sum_terms[c];
      end else begin : g_next
        assign tag_merged[c] = tag_merged[c - 1] | tag_terms[c];
        assign sum_merged[c] = sum_merged[c - 1] | sum_terms[c];
      end
    end
  endgenerate

  reg [159:0] words;
  wire packet_clk;

  clk_gate u_packet_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gclk(packet_clk)
  );

  always @(posedge packet_clk) begin
    words[31:0] <= {8'hA4, 8'd4, 3'd0, window_index, 5'd0, cand};
    words[63:32] <= {6'd0, sign_b, sign_a, 1'b0, phase_b, 9'd0, tag_merged[7]};
    words[95:64] <= {{16{metric_a[15]}}, metric_a};
    words[127:96] <= {{16{metric_b[15]}}, metric_b};
    words[159:128] <= sum_merged[7];
  end

  assign pkt_words = {96'd0, words};
  assign pkt_length = 4'd5;
  assign results_idle = ~pkt_valid & ~decide;

endmodule
