// Port 0 of sky130_sram_1kbyte_1rw1r_32x256_8 with registered read data
module sram_256x32 (
  input clk,
  input rst_n,
  input scan_en,
  input cs,
  input we,
  input [7:0] addr,
  input [31:0] wdata,
  output reg [31:0] rdata
);

  wire [31:0] macro_dout;
  wire [31:0] unused_dout;
  wire rdata_clk;
  reg read_pending;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk),
    .csb0(~cs),
    .web0(~we),
    .wmask0(4'hF),
    .addr0(addr),
    .din0(wdata),
    .dout0(macro_dout),
    .clk1(1'b0),
    .csb1(1'b1),
    .addr1({8{1'b0}}),
    .dout1(unused_dout)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= cs & ~we;
    end
  end

  // The macro drives dout0 after the falling edge, so the capture register
  // sits right at its output and is clocked only after a read to hold it.
  clk_gate u_rdata_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gclk(rdata_clk)
  );

  always @(posedge rdata_clk) begin
    rdata <= macro_dout;
  end

endmodule
