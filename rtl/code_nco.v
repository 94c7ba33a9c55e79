// Code NCO: idles for search_offset samples after a run start, then steps the
// code generators once for every carry of a 32-bit fraction and reloads them
// after epoch_len chips. Chips and the epoch flag of each sample are held in
// code_chips (1 for a -1 chip) and code_flag from the cycle after its strobe.
module code_nco (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        run_start,
    input  wire        smp_strobe,
    input  wire [31:0] code_rate,
    input  wire [13:0] epoch_len,
    input  wire [14:0] search_offset,
    input  wire [3:0]  gen_chips,
    output wire        gen_start,
    output wire        gen_step,
    output wire        gen_reload,
    output reg  [3:0]  code_chips,
    output reg         code_flag
);

    // A strobe in the cycle of run_start is run sample 0
    reg        running;
    reg [14:0] idle_count;
    reg [31:0] fraction;
    reg [13:0] chip_index;
    reg        chip_first;

    wire        running_now = running & ~run_start;
    wire [14:0] count_now = run_start ? 15'd0 : idle_count;
    wire        start_now = ~running_now & (count_now == search_offset);
    wire        active_now = running_now | start_now;

    wire [31:0] fraction_now = start_now ? 32'd0 : fraction;
    wire [13:0] index_now = start_now ? 14'd0 : chip_index;
    wire        first_now = start_now | chip_first;

    wire [32:0] fraction_sum = {1'b0, fraction_now} + {1'b0, code_rate};
    wire        carry = fraction_sum[32];
    wire        epoch_end = (index_now + 14'd1 == epoch_len);

    assign gen_start = smp_strobe & start_now;
    assign gen_step = smp_strobe & running_now & carry & ~epoch_end;
    assign gen_reload = smp_strobe & running_now & carry & epoch_end;

    // NCO state
    wire state_clk;

    clk_gate u_state_gate (
        .clk        (clk),
        .enable     (smp_strobe | run_start),
        .test_enable(scan_en),
        .gclk       (state_clk)
    );

    always @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            idle_count <= 15'd0;
            fraction <= 32'd0;
            chip_index <= 14'd0;
            chip_first <= 1'b0;
        end else if (!smp_strobe) begin
            running <= 1'b0;
            idle_count <= 15'd0;
        end else if (!active_now) begin
            running <= 1'b0;
            idle_count <= count_now + 15'd1;
        end else begin
            running <= 1'b1;
            idle_count <= count_now;
            fraction <= fraction_sum[31:0];
            chip_first <= carry;
            if (carry) begin
                chip_index <= epoch_end ? 14'd0 : index_now + 14'd1;
            end else begin
                chip_index <= index_now;
            end
        end
    end

    // Chips and flag of the sample
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_chips <= 4'd0;
            code_flag <= 1'b0;
        end else if (smp_strobe) begin
            code_chips <= active_now ? gen_chips : 4'd0;
            code_flag <= first_now & active_now & (index_now == 14'd0);
        end
    end

endmodule
