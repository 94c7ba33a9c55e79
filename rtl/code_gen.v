// One primary code, the exclusive OR of two 14-bit shift registers
module code_gen #(
    parameter [13:0] TAPS_1 = 14'h20A1,
    parameter [13:0] TAPS_2 = 14'h28D8
) (
    input  wire        clk,
    input  wire        scan_en,
    input  wire [13:0] seed_1,
    input  wire [13:0] seed_2,
    input  wire        start,
    input  wire        step,
    input  wire        reload,
    output wire        chip
);

    wire       register_clk;
    reg [13:0] register_1;
    reg [13:0] register_2;

    clk_gate u_gate (
        .clk        (clk),
        .enable     (start | step | reload),
        .test_enable(scan_en),
        .gclk       (register_clk)
    );

    // The start sample takes its chip from the seeds, which are loaded at the
    // same edge. The registers then never hold a seed older than the sample.
    always @(posedge register_clk) begin
        if (reload | start) begin
            register_1 <= seed_1;
            register_2 <= seed_2;
        end else begin
            register_1 <= {register_1[12:0], ^(register_1 & TAPS_1)};
            register_2 <= {register_2[12:0], ^(register_2 & TAPS_2)};
        end
    end

    assign chip = start ? (seed_1[13] ^ seed_2[13]) : (register_1[13] ^ register_2[13]);

endmodule
