// Four-state check that no control output of e5acq is unknown after reset
`timescale 1ns / 1ps

module reset_x_tb;

    localparam real CORE_HALF_NS = 4.65;
    localparam real ADC_HALF_NS = 24.45;
    localparam int RESET_CYCLES = 40;
    localparam int RUN_CYCLES = 400;

    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        adc_clk = 1'b0;
    logic        adc_rst_n = 1'b1;
    logic [15:0] smp_data = '0;
    logic        smp_valid = 1'b0;
    logic [31:0] cmd_data = '0;
    logic        cmd_valid = 1'b0;
    wire         cmd_ready;
    wire  [31:0] res_data;
    wire         res_valid;
    logic        res_ready = 1'b0;
    wire  [7:0]  scan_out;

    e5acq dut (
        .adc_clk    (adc_clk),
        .adc_rst_n  (adc_rst_n),
        .smp_data   (smp_data),
        .smp_valid  (smp_valid),
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .cmd_data   (cmd_data),
        .cmd_valid  (cmd_valid),
        .cmd_ready  (cmd_ready),
        .res_data   (res_data),
        .res_valid  (res_valid),
        .res_ready  (res_ready),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    always #(CORE_HALF_NS) core_clk = ~core_clk;
    always #(ADC_HALF_NS) adc_clk = ~adc_clk;

    int errors = 0;
    int words_seen = 0;
    bit in_reset = 1'b0;
    bit checking = 1'b0;

    // Outputs are sampled at the falling core edge, away from every change.
    always @(negedge core_clk) begin
        if (checking) begin
            if ($isunknown(cmd_ready) || $isunknown(res_valid) || $isunknown(scan_out)) begin
                $error("unknown control output at %0t: cmd_ready %b res_valid %b scan_out %b",
                       $realtime, cmd_ready, res_valid, scan_out);
                errors++;
            end else if (in_reset && (cmd_ready || res_valid)) begin
                $error("port open during reset at %0t: cmd_ready %b res_valid %b", $realtime, cmd_ready, res_valid);
                errors++;
            end
            if (res_valid === 1'b1 && $isunknown(res_data)) begin
                $error("unknown res_data while res_valid at %0t: %h", $realtime, res_data);
                errors++;
            end
        end
    end

    // Result words, kept for the reply checks
    logic [31:0] received [0:63];

    always @(posedge core_clk) begin
        if (checking && res_valid === 1'b1 && res_ready === 1'b1) begin
            if (words_seen < 64)
                received[words_seen] <= res_data;
            words_seen <= words_seen + 1;
        end
    end

    task automatic send(input logic [31:0] word);
        int waited = 0;
        @(posedge core_clk);
        #1;
        cmd_data = word;
        cmd_valid = 1'b1;
        do begin
            @(posedge core_clk);
            waited++;
        end while (cmd_ready !== 1'b1 && waited < 200);
        if (cmd_ready !== 1'b1) begin
            $error("command %h not accepted", word);
            errors++;
        end
        #1;
        cmd_valid = 1'b0;
        cmd_data = '0;
    endtask

    task automatic expect_word(input int index, input logic [31:0] value, input string what);
        if (received[index] !== value) begin
            $error("%s: result word %0d is %h, expected %h", what, index, received[index], value);
            errors++;
        end
    endtask

    initial begin
        // Both resets asserted with the clocks running
        #2;
        core_rst_n = 1'b0;
        adc_rst_n = 1'b0;
        in_reset = 1'b1;
        repeat (4) @(posedge core_clk);
        checking = 1'b1;
        repeat (RESET_CYCLES) @(posedge core_clk);

        // Release, ADC side first, each away from its own clock edge
        @(negedge adc_clk);
        adc_rst_n = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        in_reset = 1'b0;
        res_ready = 1'b1;
        repeat (10) @(posedge core_clk);

        // STATUS, a WRITE of dwell, and READs of dwell and the hypothesis count
        send(32'h0500_0000);
        send(32'h0105_0100);
        send(32'd3);
        send(32'h0205_0000);
        send(32'h0230_0000);
        repeat (RUN_CYCLES) @(posedge core_clk);
        checking = 1'b0;

        if (words_seen != 12) begin
            $error("%0d result words, expected 12", words_seen);
            errors++;
        end else begin
            expect_word(0, 32'hA007_0000, "STATUS header");
            expect_word(8, 32'hA101_0005, "READ header");
            expect_word(9, 32'd3, "READ of dwell");
            expect_word(10, 32'hA101_0030, "READ header");
            if (received[11] == 0 || received[11] % 5 != 0) begin
                $error("hypothesis count %0d", received[11]);
                errors++;
            end
        end

        if (errors == 0)
            $display("RESET_X PASS");
        else
            $display("RESET_X FAIL, errors: %0d", errors);
        $finish;
    end

endmodule
