// Sample FIFO from the ADC clock to the core clock, 16 words of 17 bits with
// Gray-coded pointers. A sample that finds the FIFO full is dropped and the
// next word written carries a gap bit. Each side sees the other's reset as a
// synchronized level and empties itself, and the read side hands out at most
// one word every five core cycles.
module smp_fifo (
    input  wire        adc_clk,
    input  wire        adc_rst_n,
    input  wire        capture_valid,
    input  wire [15:0] capture_data,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    output wire        smp_strobe,
    output reg  [15:0] smp_word,
    output reg         smp_gap,
    output wire        adc_in_reset
);

    integer i;
    genvar g;

    // Crossing signals
    reg  [4:0] write_gray;
    reg  [4:0] read_gray;
    reg        write_alive;
    reg        write_ack;
    reg        read_hold;

    wire [4:0] read_gray_sync;
    wire       core_hold;
    wire [4:0] write_gray_sync;
    wire       write_ack_sync;
    wire       write_alive_sync;

    sync_2ff #(
        .WIDTH      (5),
        .RESET_VALUE(5'd0)
    ) u_read_pointer_sync (
        .clk  (adc_clk),
        .rst_n(adc_rst_n),
        .d    (read_gray),
        .q    (read_gray_sync)
    );

    sync_2ff #(
        .WIDTH      (1),
        .RESET_VALUE(1'b1)
    ) u_core_hold_sync (
        .clk  (adc_clk),
        .rst_n(adc_rst_n),
        .d    (read_hold),
        .q    (core_hold)
    );

    sync_2ff #(
        .WIDTH      (5),
        .RESET_VALUE(5'd0)
    ) u_write_pointer_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (write_gray),
        .q    (write_gray_sync)
    );

    sync_2ff #(
        .WIDTH      (1),
        .RESET_VALUE(1'b0)
    ) u_write_ack_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (write_ack),
        .q    (write_ack_sync)
    );

    // After a core reset the ADC side counts as in reset until it is seen
    // alive, so that a joint reset release is not taken for an ADC reset.
    sync_2ff #(
        .WIDTH      (1),
        .RESET_VALUE(1'b0)
    ) u_write_alive_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (write_alive),
        .q    (write_alive_sync)
    );

    assign adc_in_reset = ~write_alive_sync;

    // Write side
    reg  [4:0] write_binary;
    reg  [4:0] read_binary;
    reg        gap_pending;

    wire full = (write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]});
    wire write = capture_valid & ~core_hold & ~full;
    wire [4:0] write_next = write_binary + 5'd1;

    always @(posedge adc_clk or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
            write_binary <= 5'd0;
            write_gray <= 5'd0;
            gap_pending <= 1'b0;
            write_ack <= 1'b0;
            write_alive <= 1'b0;
        end else begin
            write_alive <= 1'b1;
            write_ack <= core_hold;
            if (core_hold) begin
                write_binary <= 5'd0;
                write_gray <= 5'd0;
                gap_pending <= 1'b0;
            end else if (capture_valid) begin
                if (full) begin
                    gap_pending <= 1'b1;
                end else begin
                    write_binary <= write_next;
                    write_gray <= write_next ^ (write_next >> 1);
                    gap_pending <= 1'b0;
                end
            end
        end
    end

    // Storage, one clock gate per word
    wire [16:0] word_read [0:15];

    generate
        for (g = 0; g < 16; g = g + 1) begin : word
            wire       word_clk;
            reg [16:0] stored;

            clk_gate u_word_gate (
                .clk        (adc_clk),
                .enable     (write & (write_binary[3:0] == g)),
                .test_enable(scan_en),
                .gclk       (word_clk)
            );

            always @(posedge word_clk) begin
                stored <= {gap_pending, capture_data};
            end

            assign word_read[g] = {17{read_binary[3:0] == g}} & stored;
        end
    endgenerate

    // Read side
    // The hold is released only after the write side has answered it with its
    // pointer at zero, because a short core reset can pass unseen by the
    // ADC side's synchronizer.
    reg [2:0] pace;
    reg       read_done;

    wire empty = (read_gray == write_gray_sync);
    wire read = ~read_hold & ~empty & (pace == 3'd0);
    wire [4:0] read_next = read_binary + 5'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_hold <= 1'b1;
            read_binary <= 5'd0;
            read_gray <= 5'd0;
            pace <= 3'd0;
            read_done <= 1'b0;
        end else begin
            if (adc_in_reset) begin
                read_hold <= 1'b1;
            end else if (write_ack_sync && write_gray_sync == 5'd0) begin
                read_hold <= 1'b0;
            end

            if (read_hold || adc_in_reset) begin
                read_binary <= 5'd0;
                read_gray <= 5'd0;
            end else if (read) begin
                read_binary <= read_next;
                read_gray <= read_next ^ (read_next >> 1);
            end

            if (read && !adc_in_reset) begin
                pace <= 3'd4;
            end else if (pace != 3'd0) begin
                pace <= pace - 3'd1;
            end

            read_done <= read & ~adc_in_reset;
        end
    end

    // A word read in the cycle before the core sees an ADC reset is dropped,
    // because the restarted run must begin with the first word after the reset.
    assign smp_strobe = read_done & ~adc_in_reset;

    // Read data, one-hot select
    reg [16:0] read_word;

    always @(*) begin
        read_word = 17'd0;
        for (i = 0; i < 16; i = i + 1) begin
            read_word = read_word | word_read[i];
        end
    end

    wire read_clk;

    clk_gate u_read_gate (
        .clk        (clk),
        .enable     (read),
        .test_enable(scan_en),
        .gclk       (read_clk)
    );

    always @(posedge read_clk) begin
        smp_word <= read_word[15:0];
        smp_gap <= read_word[16];
    end

endmodule
