module e5acq (clk, rst_n, a, y);
  input clk;
  input rst_n;
  input a;
  output y;
  wire s0, s1, ns0, n1, q1, q2;

  sky130_fd_sc_hd__dfrtp_1 \u_seq_ctrl.state[0]$_DFF_PP0_  (.CLK(clk), .D(a), .RESET_B(rst_n), .Q(s0));
  sky130_fd_sc_hd__dfrtp_1 \u_seq_ctrl.state[1]$_DFF_PP0_  (.CLK(clk), .D(s0), .RESET_B(rst_n), .Q(s1));
  sky130_fd_sc_hd__inv_1 shared (.A(s0), .Y(ns0));
  sky130_fd_sc_hd__nand2_1 own (.A(ns0), .B(s1), .Y(n1));
  sky130_fd_sc_hd__dfrtp_1 \u_cmd_dec.start_request$_DFF_PP0_  (.CLK(clk), .D(n1), .RESET_B(rst_n), .Q(q1));
  sky130_fd_sc_hd__dfrtp_1 \u_detector.flag$_DFF_PP0_  (.CLK(clk), .D(ns0), .RESET_B(rst_n), .Q(q2));
  sky130_fd_sc_hd__buf_1 out (.A(q2), .X(y));
endmodule
