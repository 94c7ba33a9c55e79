module e5acq (clk, rst_n, a, y, z);
  input clk;
  input rst_n;
  input a;
  output y;
  output z;
  wire q6, s0, s1, ns0, n1, m1, q1, q2, q3, q4, q5;

  sky130_fd_sc_hd__dfrbp_1 \u_seq_ctrl.state[0]$_DFF_PP0_  (.CLK(clk), .D(a), .RESET_B(rst_n), .Q(s0), .Q_N(q6));
  sky130_fd_sc_hd__dfrtp_1 \u_seq_ctrl.state[1]$_DFF_PP0_  (.CLK(clk), .D(s0), .RESET_B(rst_n), .Q(s1));
  sky130_fd_sc_hd__inv_1 shared (.A(s0), .Y(ns0));
  sky130_fd_sc_hd__nand2_1 own (.A(ns0), .B(s1), .Y(n1));
  sky130_fd_sc_hd__and2_1 gated (.A(s1), .B(a), .X(m1));
  sky130_fd_sc_hd__dfrtp_1 \u_cmd_dec.start_request$_DFF_PP0_  (.CLK(clk), .D(n1), .RESET_B(rst_n), .Q(q1));
  sky130_fd_sc_hd__dfrtp_1 \u_cmd_dec.direct$_DFF_PP0_  (.CLK(clk), .D(s0), .RESET_B(rst_n), .Q(q3));
  sky130_fd_sc_hd__dfrtp_1 \u_cmd_dec.masked$_DFF_PP0_  (.CLK(clk), .D(m1), .RESET_B(rst_n), .Q(q4));
  sky130_fd_sc_hd__dfrtp_1 \u_detector.flag$_DFF_PP0_  (.CLK(clk), .D(ns0), .RESET_B(rst_n), .Q(q2));
  sky130_fd_sc_hd__dfrtp_1 \u_detector.other$_DFF_PP0_  (.CLK(clk), .D(m1), .RESET_B(rst_n), .Q(q5));
  sky130_fd_sc_hd__buf_1 out (.A(q2), .X(y));
  sky130_fd_sc_hd__buf_1 out2 (.A(q5), .X(z));
endmodule
