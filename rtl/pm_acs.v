// One epoch phase of the path-metric search. The unit holds the state pair
// (M+, M-) of its phase and does the add-compare-select of one millisecond per
// step. We also keep delta = M+ - M- as a third state register, so that both
// compares of a boundary step are a short add on delta and all four sums run in
// parallel with them, leaving only two-input selects behind the compares.
module pm_acs (
  input clk,
  input rst_n,
  input scan_en,
  input term_valid,
  input [3:0] term_a,
  input [3:0] term_a_neg,
  input [3:0] term_b,
  input [3:0] term_b_neg,
  input [3:0] term_c,
  input [3:0] term_c_neg,
  input flip_a,
  input flip_b,
  input flip_c,
  input boundary,
  input load,
  input [31:0] load_word,
  output [31:0] state_word
);

  // Branch terms of this phase
  wire [3:0] a = flip_a ? term_a_neg : term_a;
  wire [3:0] b = flip_b ? term_b_neg : term_b;
  wire [3:0] b_neg = flip_b ? term_b : term_b_neg;
  wire [3:0] c = flip_c ? term_c_neg : term_c;
  wire [3:0] c_neg = flip_c ? term_c : term_c_neg;

  wire [4:0] a_plus_b = {a[3], a} + {b[3], b};
  wire [4:0] a_minus_b = {a[3], a} + {b_neg[3], b_neg};

  reg [4:0] up;
  reg [4:0] um;
  reg [4:0] vp;
  reg [4:0] vm;
  reg [3:0] b_term;
  reg [3:0] c_term;
  reg at_boundary;
  reg step;

  always @(posedge clk) begin
    up <= a_plus_b + {c[3], c};
    um <= a_plus_b + {c_neg[3], c_neg};
    vp <= a_minus_b + {c[3], c};
    vm <= a_minus_b + {c_neg[3], c_neg};
    b_term <= b;
    c_term <= c;
    at_boundary <= boundary;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 1'b0;
    end else begin
      step <= term_valid;
    end
  end

  // State pair and difference. Every boundary step brings delta back within
  // +-20 and at most 19 steps of +-10 lie between boundaries, so 12 bits hold it.
  reg [15:0] m_plus;
  reg [15:0] m_minus;
  reg [11:0] delta;

  wire [11:0] two_b = {{7{b_term[3]}}, b_term, 1'b0};
  wire [11:0] two_c = {{7{c_term[3]}}, c_term, 1'b0};

  // Boundary compares
  wire [11:0] delta_plus_two_b = delta + two_b;
  wire [11:0] two_b_minus_delta = two_b + ~delta + 12'd1;
  wire take_minus_path = at_boundary & ($signed(delta_plus_two_b) < 12'sd0);
  wire take_plus_path = at_boundary & ($signed(two_b_minus_delta) < 12'sd0);

  // Candidate sums
  wire [15:0] plus_stay = m_plus + {{11{up[4]}}, up};
  wire [15:0] plus_cross = m_minus + {{11{vp[4]}}, vp};
  wire [15:0] minus_stay = m_minus + {{11{um[4]}}, um};
  wire [15:0] minus_cross = m_plus + {{11{vm[4]}}, vm};

  wire [11:0] delta_keep = delta + two_c;
  wire [11:0] delta_swap = two_c + ~delta + 12'd1;
  wire [11:0] delta_to_minus = two_c - two_b;
  wire [11:0] delta_to_plus = two_c + two_b;

  // Selects
  wire [15:0] plus_next = take_minus_path ? plus_cross : plus_stay;
  wire [15:0] minus_next = take_plus_path ? minus_cross : minus_stay;
  wire [11:0] delta_if_cross = take_plus_path ? delta_swap : delta_to_minus;
  wire [11:0] delta_if_stay = take_plus_path ? delta_to_plus : delta_keep;
  wire [11:0] delta_next = take_minus_path ? delta_if_cross : delta_if_stay;

  wire [11:0] load_delta = load_word[11:0] - load_word[27:16];

  wire state_clk;

  clk_gate u_state_gate (
    .clk(clk),
    .enable(load | step),
    .test_enable(scan_en),
    .gclk(state_clk)
  );

  always @(posedge state_clk) begin
    if (load) begin
      m_plus <= load_word[15:0];
      m_minus <= load_word[31:16];
      delta <= load_delta;
    end else begin
      m_plus <= plus_next;
      m_minus <= minus_next;
      delta <= delta_next;
    end
  end

  assign state_word = {m_minus, m_plus};

endmodule
