// Changed in the base layers: a new scan flop holds the rule bit at the end of the chain, and the
// spare flop stays tied
module e5acq (clk, rst_n, scan_en, test_mode, a, b, y, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input a;
 input b;
 output y;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire q1;
 wire q2;
 wire n1;
 wire rule;
 wire selected;
 wire gated;
 wire spare_0_tie_lo;

 assign scan_out[0] = rule;

 sky130_fd_sc_hd__sdfrtp_1 first (.CLK(clk), .D(a), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q1));
 sky130_fd_sc_hd__sdfrtp_1 second (.CLK(clk), .D(gated), .RESET_B(rst_n), .SCD(q1), .SCE(scan_en), .Q(q2));
 sky130_fd_sc_hd__nand2_1 gate (.A(q1), .B(b), .Y(n1));
 sky130_fd_sc_hd__inv_1 driver (.A(selected), .Y(y));
 sky130_fd_sc_hd__sdfrtp_1 ssb_rule (.CLK(clk), .D(b), .RESET_B(rst_n), .SCD(q2), .SCE(scan_en), .Q(rule));

 sky130_fd_sc_hd__conb_1 spare_0_tie (.LO(spare_0_tie_lo));
 sky130_fd_sc_hd__dfrtp_1 spare_0_dfrtp_1_0 (.CLK(spare_0_tie_lo), .D(spare_0_tie_lo), .RESET_B(spare_0_tie_lo));
 sky130_fd_sc_hd__mux2_1 spare_0_mux2_1_0 (.A0(q1), .A1(a), .S(rule), .X(selected));
 sky130_fd_sc_hd__nand2_1 spare_0_nand2_1_0 (.A(n1), .B(rule), .Y(gated));
 sky130_fd_sc_hd__buf_2 spare_0_buf_2_0 (.A(spare_0_tie_lo));
endmodule
