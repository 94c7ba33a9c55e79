// Released: one chain of two scan flops, a gate between them, and a tied spare group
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
 wire n1;
 wire spare_0_tie_lo;

 sky130_fd_sc_hd__sdfrtp_1 first (.CLK(clk), .D(a), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q1));
 sky130_fd_sc_hd__sdfrtp_1 second (.CLK(clk), .D(n1), .RESET_B(rst_n), .SCD(q1), .SCE(scan_en), .Q(scan_out[0]));
 sky130_fd_sc_hd__nand2_1 gate (.A(q1), .B(b), .Y(n1));
 sky130_fd_sc_hd__inv_1 driver (.A(q1), .Y(y));

 sky130_fd_sc_hd__conb_1 spare_0_tie (.LO(spare_0_tie_lo));
 sky130_fd_sc_hd__dfrtp_1 spare_0_dfrtp_1_0 (.CLK(spare_0_tie_lo), .D(spare_0_tie_lo), .RESET_B(spare_0_tie_lo));
 sky130_fd_sc_hd__mux2_1 spare_0_mux2_1_0 (.A0(spare_0_tie_lo), .A1(spare_0_tie_lo), .S(spare_0_tie_lo));
 sky130_fd_sc_hd__nand2_1 spare_0_nand2_1_0 (.A(spare_0_tie_lo), .B(spare_0_tie_lo));
 sky130_fd_sc_hd__buf_2 spare_0_buf_2_0 (.A(spare_0_tie_lo));
endmodule
