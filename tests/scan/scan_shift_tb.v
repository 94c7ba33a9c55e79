// Scan shift through every chain of the placed or routed netlist
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam CHAINS = 8;
    localparam DEPTH = 16384;
    localparam SNAPSHOTS = 16;
    localparam real HALF_PERIOD = 20.0;

    reg        clock = 1'b0;
    reg  [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    wire        cmd_ready;
    wire [31:0] res_data;
    wire        res_valid;

    // Shift mode with both clock ports on the tester clock
    e5acq dut (
        .adc_clk    (clock),
        .adc_rst_n  (1'b1),
        .smp_data   (16'd0),
        .smp_valid  (1'b0),
        .core_clk   (clock),
        .core_rst_n (1'b1),
        .cmd_data   (32'd0),
        .cmd_valid  (1'b0),
        .cmd_ready  (cmd_ready),
        .res_data   (res_data),
        .res_valid  (res_valid),
        .res_ready  (1'b0),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    always #(HALF_PERIOD) clock = ~clock;

    integer length [0:CHAINS-1];
    reg [7:0] sent [0:DEPTH-1];
    reg [31:0] state [0:CHAINS-1];
    integer cycles;
    integer total_cycles;
    integer chain;
    integer longest;
    integer compared [0:CHAINS-1];
    integer errors [0:CHAINS-1];
    integer position_errors;
    integer failed;
    reg expected_bit;

    task check_flop(input integer flop_chain, input integer flop_index, input flop_value);
        reg expected;
        begin
            expected = sent[cycles - 1 - flop_index][flop_chain];
            if (flop_value !== expected) begin
                if (position_errors < 10)
                    $display("chain %0d flop %0d holds %b, expected %b", flop_chain, flop_index, flop_value, expected);
                position_errors = position_errors + 1;
            end
        end
    endtask

    // Chain lengths and flop order, written from the chain file
    `include "scan_chains.vh"

    initial begin
        set_lengths;
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            state[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
            compared[chain] = 0;
            errors[chain] = 0;
            if (length[chain] > longest)
                longest = length[chain];
        end
        total_cycles = longest + 256;
        if (total_cycles > DEPTH) begin
            $display("SCAN FAIL chains longer than the testbench history");
            $finish;
        end
        position_errors = 0;
        failed = 0;

        // Inputs change on the falling edge, outputs are sampled just before it
        for (cycles = 0; cycles < total_cycles; cycles = cycles + 1) begin
            @(negedge clock);

            // Two flops swapped in a chain show only where their two bits differ, so the
            // positions are checked over several cycles.
            if (cycles >= total_cycles - SNAPSHOTS)
                check_positions;

            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycles >= length[chain]) begin
                    expected_bit = sent[cycles - length[chain]][chain];
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== expected_bit) begin
                        if (errors[chain] < 5)
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycles, scan_out[chain], expected_bit);
                        errors[chain] = errors[chain] + 1;
                    end
                end

                // Next pattern bit
                state[chain] = state[chain] ^ (state[chain] << 13);
                state[chain] = state[chain] ^ (state[chain] >> 17);
                state[chain] = state[chain] ^ (state[chain] << 5);
                sent[cycles][chain] = state[chain][0];
            end
            scan_in = sent[cycles];
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d: length %0d, %0d bits compared, %0d errors", chain, length[chain], compared[chain], errors[chain]);
            if (errors[chain] != 0 || compared[chain] == 0)
                failed = 1;
        end
        $display("flop positions: %0d errors in %0d cycles", position_errors, SNAPSHOTS);
        if (position_errors != 0)
            failed = 1;
        if (failed)
            $display("SCAN FAIL");
        else
            $display("SCAN PASS");
        $finish;
    end

endmodule
