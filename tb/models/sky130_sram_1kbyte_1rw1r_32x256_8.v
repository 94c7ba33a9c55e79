// Behavioural model of the sky130_sram_1kbyte_1rw1r_32x256_8 macro for simulation
module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input clk0;
  input csb0;
  input web0;
  input [3:0] wmask0;
  input [7:0] addr0;
  input [31:0] din0;
  output reg [31:0] dout0;
  input clk1;
  input csb1;
  input [7:0] addr1;
  output reg [31:0] dout1;

  reg [31:0] memory [0:255];

  reg csb0_q;
  reg web0_q;
  reg [3:0] wmask0_q;
  reg [7:0] addr0_q;
  reg [31:0] din0_q;
  reg csb1_q;
  reg [7:0] addr1_q;

  integer byte_index;

  // Inputs sampled on the rising edge
  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  // Array access on the falling edge
  always @(negedge clk0) begin
    if (csb0_q == 1'b0 && web0_q == 1'b0) begin
      for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
        if (wmask0_q[byte_index]) begin
          memory[addr0_q][byte_index*8 +: 8] <= din0_q[byte_index*8 +: 8];
        end
      end
    end
    if (csb0_q == 1'b0 && web0_q == 1'b1) begin
      dout0 <= memory[addr0_q];
    end
  end

  always @(negedge clk1) begin
    if (csb1_q == 1'b0) begin
      dout1 <= memory[addr1_q];
    end
  end

endmodule
