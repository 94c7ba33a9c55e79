// Result transmitter. Five packet sources are served in fixed priority (command
// reply, event, result, dwell report, trace). A packet that fits is given room in
// the 16-word result FIFO at once and then copied one word a cycle from the
// source, which holds it until pkt_taken. A packet that does not fit is dropped
// and counted, except a command reply, which waits and holds back the rest.
module res_tx (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         reply_valid,
    input  wire [255:0] reply_words,
    input  wire [3:0]   reply_length,
    output wire         reply_taken,

    input  wire         event_valid,
    input  wire [255:0] event_words,
    input  wire [3:0]   event_length,
    output wire         event_taken,
    output wire         event_dropped,
    input  wire         event_lost,

    input  wire         result_valid,
    input  wire [255:0] result_words,
    input  wire [3:0]   result_length,
    output wire         result_taken,
    output wire         result_dropped,
    input  wire         result_lost,

    input  wire         dwell_valid,
    input  wire [255:0] dwell_words,
    input  wire [3:0]   dwell_length,
    output wire         dwell_taken,
    output wire         dwell_dropped,

    input  wire         trace_valid,
    input  wire [255:0] trace_words,
    input  wire [3:0]   trace_length,
    output wire         trace_taken,
    output wire         trace_dropped,
    input  wire         trace_lost,

    output reg  [31:0]  drop_count,

    output reg  [31:0]  res_data,
    output reg          res_valid,
    input  wire         res_ready
);

    localparam SOURCES = 5;
    localparam CAPACITY = 16;

    // The output register is one of the 16 words, so the array holds at most
    // 15. It has 16 slots so that equal pointers always mean empty.
    localparam ENTRIES = CAPACITY;

    genvar i;
    integer length_source;
    integer copy_source;
    integer copy_slot;
    integer head_slot;

    // Every gate with reset flops behind it also opens during reset. The flops
    // then take their reset value on a clock edge as well, which a simulator
    // needs when the reset never shows it a falling edge.
    wire in_reset = ~rst_n;

    // Source selection
    wire [SOURCES-1:0]   valid = {trace_valid, dwell_valid, result_valid, event_valid, reply_valid};
    wire [256*SOURCES-1:0] words = {trace_words, dwell_words, result_words, event_words, reply_words};
    wire [4*SOURCES-1:0] lengths = {trace_length, dwell_length, result_length, event_length, reply_length};
    wire [SOURCES-1:0]   first = valid & ~(valid - 1'b1);

    reg  [3:0] first_length;

    always @(*) begin
        first_length = 4'd0;
        for (length_source = 0; length_source < SOURCES; length_source = length_source + 1)
            first_length = first_length | ({4{first[length_source]}} & lengths[4*length_source +: 4]);
    end

    // Room accounting
    // fill counts stored words, the output register and words promised to
    // the packet being copied, so a granted packet can never overflow.
    reg  [4:0] fill;
    reg  [3:0] copy_left;
    wire       arbitrate = copy_left == 4'd0;
    wire [4:0] room = CAPACITY - fill;
    wire       fits = {1'b0, first_length} <= room;
    wire       grant = arbitrate & (|first) & fits;
    wire       drop = arbitrate & (|first) & ~fits & ~first[0];
    wire       res_accept = res_valid & res_ready;

    // res_ready arrives late in the cycle, so both outcomes are formed first
    // and it only picks one.
    wire [4:0] fill_granted = fill + (grant ? {1'b0, first_length} : 5'd0);
    wire [4:0] fill_sent = fill_granted - 5'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fill <= 5'd0;
        else
            fill <= res_accept ? fill_sent : fill_granted;
    end

    // Copy one word a cycle
    reg  [SOURCES-1:0] owner;
    reg  [2:0]         copy_index;
    wire               copying = copy_left != 4'd0;
    wire               copy_last = copy_left == 4'd1;
    reg  [31:0]        copy_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owner <= {SOURCES{1'b0}};
            copy_index <= 3'd0;
            copy_left <= 4'd0;
        end else if (grant) begin
            owner <= first;
            copy_index <= 3'd0;
            copy_left <= first_length;
        end else if (copying) begin
            copy_index <= copy_index + 3'd1;
            copy_left <= copy_left - 4'd1;
        end
    end

    always @(*) begin
        copy_word = 32'd0;
        for (copy_source = 0; copy_source < SOURCES; copy_source = copy_source + 1)
            for (copy_slot = 0; copy_slot < 8; copy_slot = copy_slot + 1)
                copy_word = copy_word | ({32{owner[copy_source] && copy_index == copy_slot[2:0]}} & words[256*copy_source + 32*copy_slot +: 32]);
    end

    wire [SOURCES-1:0] taken = {SOURCES{copy_last}} & owner;
    wire [SOURCES-1:1] dropped = {(SOURCES-1){drop}} & first[SOURCES-1:1];

    assign reply_taken = taken[0];
    assign event_taken = taken[1];
    assign result_taken = taken[2];
    assign dwell_taken = taken[3];
    assign trace_taken = taken[4];

    assign event_dropped = dropped[1];
    assign result_dropped = dropped[2];
    assign dwell_dropped = dropped[3];
    assign trace_dropped = dropped[4];

    // Word array
    // There is no count of stored words, which would put res_ready into an
    // adder. The array is empty when the one-hot pointers are equal.
    reg  [ENTRIES-1:0]    write_slot;
    reg  [ENTRIES-1:0]    read_slot;
    wire [32*ENTRIES-1:0] entry_words;
    wire                  has_word = |(write_slot ^ read_slot);
    wire                  load_output = has_word & (~res_valid | res_ready);
    reg  [31:0]           head_word;

    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : slot
            wire        slot_clk;
            reg  [31:0] data;

            clk_gate u_clk_gate (
                .clk         (clk),
                .enable      (copying & write_slot[i]),
                .test_enable (scan_en),
                .gclk        (slot_clk)
            );

            always @(posedge slot_clk) begin
                data <= copy_word;
            end

            assign entry_words[32*i +: 32] = data;
        end
    endgenerate

    always @(*) begin
        head_word = 32'd0;
        for (head_slot = 0; head_slot < ENTRIES; head_slot = head_slot + 1)
            head_word = head_word | ({32{read_slot[head_slot]}} & entry_words[32*head_slot +: 32]);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= {{(ENTRIES-1){1'b0}}, 1'b1};
            read_slot <= {{(ENTRIES-1){1'b0}}, 1'b1};
        end else begin
            if (copying)
                write_slot <= {write_slot[ENTRIES-2:0], write_slot[ENTRIES-1]};
            if (load_output)
                read_slot <= {read_slot[ENTRIES-2:0], read_slot[ENTRIES-1]};
        end
    end

    // Port register
    // res_data keeps a plain enable rather than a clock gate, so that its
    // clock arrives with the other port registers.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_data <= 32'd0;
            res_valid <= 1'b0;
        end else if (load_output) begin
            res_data <= head_word;
            res_valid <= 1'b1;
        end else if (res_ready) begin
            res_valid <= 1'b0;
        end
    end

    // Drop count
    // Drops are summed into a register first, to keep the arbitration out of
    // the counter's carry path.
    wire [2:0] drops_now = {2'd0, drop} + {2'd0, event_lost} + {2'd0, result_lost} + {2'd0, trace_lost};
    reg  [2:0] drops_seen;
    wire       drop_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            drops_seen <= 3'd0;
        else
            drops_seen <= drops_now;
    end

    clk_gate u_drop_gate (
        .clk         (clk),
        .enable      ((drops_seen != 3'd0) | in_reset),
        .test_enable (scan_en),
        .gclk        (drop_clk)
    );

    always @(posedge drop_clk or negedge rst_n) begin
        if (!rst_n)
            drop_count <= 32'd0;
        else
            drop_count <= drop_count + {29'd0, drops_seen};
    end

endmodule
