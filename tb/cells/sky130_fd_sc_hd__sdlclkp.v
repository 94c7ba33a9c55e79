// Behavioural model of the scan-enabled clock gate for RTL simulation
/* verilator lint_off DECLFILENAME */
module sky130_fd_sc_hd__sdlclkp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latched;

    // Transparent while the clock is low
    /* verilator lint_off LATCH */
    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latched;

endmodule
