// One correlator lane: hypotheses 5*LANE to 5*LANE+4, served in slots 0 to 4
// of every sample. A slot reads its hypothesis's eight sums through a one-hot
// AND-OR select, adds the sample signed by the hypothesis's chips and writes
// back through that slot's own clock gate. At a counted epoch the old sums go
// to the dump register, which drains four words onto the dump chain whenever
// the upstream lane leaves a free slot.
module corr_lane #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        sample_valid,
    input  wire [19:0] sample_data,
    input  wire        flush,
    input  wire        run_active,
    input  wire [4:0]  code_in,
    output wire [4:0]  code_out,
    input  wire        chain_in_valid,
    input  wire [6:0]  chain_in_tag,
    input  wire [1:0]  chain_in_index,
    input  wire [39:0] chain_in_data,
    output reg         chain_out_valid,
    output reg  [6:0]  chain_out_tag,
    output reg  [1:0]  chain_out_index,
    output reg  [39:0] chain_out_data
);

    localparam [6:0] TAG_BASE = 5 * LANE;

    // Sample register and code taps
    wire        sample_clk;
    reg  [19:0] sample;
    reg  [4:0]  tap [0:4];

    clk_gate u_sample_gate (
        .clk        (clk),
        .enable     (sample_valid | flush),
        .test_enable(scan_en),
        .gclk       (sample_clk)
    );

    always @(posedge sample_clk) begin
        sample <= sample_data;
    end

    // Tap s holds chips and flag of sample n - 5*LANE - s while sample n is served
    always @(posedge sample_clk or negedge rst_n) begin : shift_taps
        integer s;

        if (!rst_n) begin
            for (s = 0; s < 5; s = s + 1) begin
                tap[s] <= 5'd0;
            end
        end else if (flush) begin
            for (s = 0; s < 5; s = s + 1) begin
                tap[s] <= 5'd0;
            end
        end else begin
            tap[0] <= code_in;
            for (s = 1; s < 5; s = s + 1) begin
                tap[s] <= tap[s - 1];
            end
        end
    end

    assign code_out = tap[4];

    // Slot sequence
    reg [4:0] slot_a;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_a <= 5'd0;
        end else if (flush) begin
            slot_a <= 5'd0;
        end else if (sample_valid) begin
            slot_a <= 5'b00001;
        end else begin
            slot_a <= {slot_a[3:0], 1'b0};
        end
    end

    // Chips and flag of the slot's hypothesis
    reg [4:0] slot_code;

    always @(*) begin : select_code
        integer s;

        slot_code = 5'd0;
        for (s = 0; s < 5; s = s + 1) begin
            slot_code = slot_code | ({5{slot_a[s]}} & tap[s]);
        end
    end

    // Signed operands
    wire [4:0] value [0:7];
    wire [7:0] negate;

    assign value[0] = sample[4:0];
    assign value[1] = sample[9:5];
    assign value[2] = sample[4:0];
    assign value[3] = sample[9:5];
    assign value[4] = sample[14:10];
    assign value[5] = sample[19:15];
    assign value[6] = sample[14:10];
    assign value[7] = sample[19:15];

    assign negate = {slot_code[3], slot_code[3], slot_code[2], slot_code[2],
                     slot_code[1], slot_code[1], slot_code[0], slot_code[0]};

    reg [4:0] operand [0:7];

    always @(posedge clk) begin : sign_operands
        integer c;

        for (c = 0; c < 8; c = c + 1) begin
            operand[c] <= negate[c] ? 5'd0 - value[c] : value[c];
        end
    end

    // Restart and dump decision
    reg [4:0] primed;
    reg [4:0] slot_b;
    reg       restart_b;
    reg       dump_b;

    wire slot_primed = |(slot_a & primed);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            primed <= 5'd0;
            slot_b <= 5'd0;
            restart_b <= 1'b0;
            dump_b <= 1'b0;
        end else if (flush) begin
            primed <= 5'd0;
            slot_b <= 5'd0;
            restart_b <= 1'b0;
            dump_b <= 1'b0;
        end else begin
            if (slot_code[4]) begin
                primed <= primed | slot_a;
            end
            slot_b <= slot_a;
            restart_b <= slot_code[4];
            dump_b <= slot_code[4] & slot_primed & run_active;
        end
    end

    // Accumulator read
    wire [159:0] slot_read [0:4];
    reg  [159:0] read_sums;

    always @(*) begin : select_sums
        integer s;

        read_sums = 160'd0;
        for (s = 0; s < 5; s = s + 1) begin
            read_sums = read_sums | slot_read[s];
        end
    end

    // Add, or restart from the sample alone
    wire [159:0] kept_sums = read_sums & {160{~restart_b}};
    reg  [159:0] new_sums;

    always @(*) begin : add_operands
        integer c;

        for (c = 0; c < 8; c = c + 1) begin
            new_sums[20 * c +: 20] = kept_sums[20 * c +: 20] + {{15{operand[c][4]}}, operand[c]};
        end
    end

    // Accumulators, one clock gate per slot
    genvar g;

    generate
        for (g = 0; g < 5; g = g + 1) begin : slot_bank
            wire        slot_clk;
            reg [159:0] sums;

            clk_gate u_slot_gate (
                .clk        (clk),
                .enable     (slot_b[g]),
                .test_enable(scan_en),
                .gclk       (slot_clk)
            );

            always @(posedge slot_clk) begin
                sums <= new_sums;
            end

            assign slot_read[g] = {160{slot_b[g]}} & sums;
        end
    endgenerate

    // Dump register
    wire        dump_clk;
    reg [159:0] dump_sums;

    clk_gate u_dump_gate (
        .clk        (clk),
        .enable     (dump_b),
        .test_enable(scan_en),
        .gclk       (dump_clk)
    );

    always @(posedge dump_clk) begin
        dump_sums <= read_sums;
    end

    // Dump drain state
    reg       pending;
    reg [3:0] word_select;
    reg [1:0] word_index;
    reg [6:0] pending_tag;

    reg [6:0] slot_tag;

    always @(*) begin : select_tag
        integer s;

        slot_tag = 7'd0;
        for (s = 0; s < 5; s = s + 1) begin
            slot_tag = slot_tag | ({7{slot_b[s]}} & (TAG_BASE + s[6:0]));
        end
    end

    wire send_own = pending & ~chain_in_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            word_select <= 4'd0;
            word_index <= 2'd0;
            pending_tag <= 7'd0;
        end else if (flush) begin
            pending <= 1'b0;
            word_select <= 4'd0;
            word_index <= 2'd0;
        end else if (dump_b) begin
            pending <= 1'b1;
            word_select <= 4'b0001;
            word_index <= 2'd0;
            pending_tag <= slot_tag;
        end else if (send_own) begin
            pending <= ~word_select[3];
            word_select <= {word_select[2:0], 1'b0};
            word_index <= word_index + 2'd1;
        end
    end

    // Chain stage, upstream words first
    reg [39:0] own_word;

    always @(*) begin : select_word
        integer s;

        own_word = 40'd0;
        for (s = 0; s < 4; s = s + 1) begin
            own_word = own_word | ({40{word_select[s]}} & dump_sums[40 * s +: 40]);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain_out_valid <= 1'b0;
        end else begin
            chain_out_valid <= ~flush & (chain_in_valid | pending);
        end
    end

    always @(posedge clk) begin
        chain_out_tag <= chain_in_valid ? chain_in_tag : pending_tag;
        chain_out_index <= chain_in_valid ? chain_in_index : word_index;
        chain_out_data <= ({40{chain_in_valid}} & chain_in_data) | ({40{~chain_in_valid}} & own_word);
    end

endmodule
