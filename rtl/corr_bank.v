// Correlator bank of N_LANES lanes in lockstep. Rotated samples, run control
// and the code of lane 0 go out through a registered broadcast tree with one
// group register for every five lanes, so every lane sees a sample in the same
// cycle. Codes then run lane to lane one tap per sample, and dumps run back
// toward lane 0 on the dump chain and leave through one output register.
//
// At most two dumps are partly delivered at any time. Hypothesis k dumps in
// slot k mod 5 of sample n + k, so within an epoch the dumps follow each other
// one per sample in lane order, and a lane's first four dumps are 6 cycles or
// more apart and meet no upstream traffic. Only a lane's last dump can wait,
// behind the next lane's words, and that lane leaves 2 free slots in every
// 6 cycles until its own last dump 25 cycles later, so the waiting dump is
// gone before the next lane's last dump starts to wait. An epoch of 128 chips
// or more (about 250 samples) leaves far more than 5 * N_LANES samples for the
// tail of the chain to drain before the first lane dumps again.
module corr_bank #(
    parameter N_LANES    = 20,
    parameter CODE_DELAY = 11
) (
    input  wire        clk,
    input  wire        rst_in_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        run_start,
    input  wire        run_active,
    input  wire        rot_valid,
    input  wire [4:0]  rot_a_i,
    input  wire [4:0]  rot_a_q,
    input  wire [4:0]  rot_b_i,
    input  wire [4:0]  rot_b_q,
    input  wire [3:0]  code_chips,
    input  wire        code_flag,
    output reg         dump_valid,
    output reg  [6:0]  dump_tag,
    output reg  [1:0]  dump_index,
    output reg  [39:0] dump_data
);

    localparam N_GROUPS = (N_LANES + 4) / 5;

    integer i;
    genvar g;

    // Local resets
    // The bank's own registers, every group of five lanes and every lane retime the reset in
    // their own reset_sync, which keeps each reset tree within its part of the die. In shift
    // mode the port reset passes the bypass of each one, and a tree for five lanes was too slow.
    wire                bank_rst_n;
    wire [N_GROUPS-1:0] group_rst_n;
    wire [N_LANES-1:0]  lane_rst_n;

    reset_sync u_bank_reset (
        .clk       (clk),
        .rst_in_n  (rst_in_n),
        .test_mode (test_mode),
        .rst_n     (bank_rst_n)
    );

    generate
        for (g = 0; g < N_GROUPS; g = g + 1) begin : group_reset
            reset_sync u_reset (
                .clk       (clk),
                .rst_in_n  (rst_in_n),
                .test_mode (test_mode),
                .rst_n     (group_rst_n[g])
            );
        end

        for (g = 0; g < N_LANES; g = g + 1) begin : lane_reset
            reset_sync u_reset (
                .clk       (clk),
                .rst_in_n  (rst_in_n),
                .test_mode (test_mode),
                .rst_n     (lane_rst_n[g])
            );
        end
    endgenerate

    // Code alignment with the rotator's latency
    reg [4:0] code_line [0:CODE_DELAY-1];

    always @(posedge clk or negedge bank_rst_n) begin
        if (!bank_rst_n) begin
            for (i = 0; i < CODE_DELAY; i = i + 1) begin
                code_line[i] <= 5'd0;
            end
        end else begin
            code_line[0] <= {code_flag, code_chips};
            for (i = 1; i < CODE_DELAY; i = i + 1) begin
                code_line[i] <= code_line[i - 1];
            end
        end
    end

    // Broadcast root
    reg        root_valid;
    reg        root_flush;
    reg        root_active;
    reg [19:0] root_sample;
    reg [4:0]  root_code;

    always @(posedge clk or negedge bank_rst_n) begin
        if (!bank_rst_n) begin
            root_valid <= 1'b0;
            root_flush <= 1'b0;
            root_active <= 1'b0;
            root_code <= 5'd0;
        end else begin
            root_valid <= rot_valid & ~run_start;
            root_flush <= run_start;
            root_active <= run_active;
            root_code <= code_line[CODE_DELAY - 1];
        end
    end

    always @(posedge clk) begin
        root_sample <= {rot_b_q, rot_b_i, rot_a_q, rot_a_i};
    end

    // Group registers
    wire        group_valid  [0:N_GROUPS-1];
    wire        group_flush  [0:N_GROUPS-1];
    wire        group_active [0:N_GROUPS-1];
    wire [19:0] group_sample [0:N_GROUPS-1];
    reg  [4:0]  lane_0_code;

    generate
        for (g = 0; g < N_GROUPS; g = g + 1) begin : group
            reg        valid;
            reg        flush;
            reg        active;
            reg [19:0] sample;

            always @(posedge clk or negedge group_rst_n[g]) begin
                if (!group_rst_n[g]) begin
                    valid <= 1'b0;
                    flush <= 1'b0;
                    active <= 1'b0;
                end else begin
                    valid <= root_valid;
                    flush <= root_flush;
                    active <= root_active;
                end
            end

            always @(posedge clk) begin
                sample <= root_sample;
            end

            assign group_valid[g] = valid;
            assign group_flush[g] = flush;
            assign group_active[g] = active;
            assign group_sample[g] = sample;
        end
    endgenerate

    always @(posedge clk or negedge bank_rst_n) begin
        if (!bank_rst_n) begin
            lane_0_code <= 5'd0;
        end else begin
            lane_0_code <= root_code;
        end
    end

    // Lanes, code line and dump chain
    wire [4:0]  code_link  [0:N_LANES];
    wire        link_valid [0:N_LANES];
    wire [6:0]  link_tag   [0:N_LANES];
    wire [1:0]  link_index [0:N_LANES];
    wire [39:0] link_data  [0:N_LANES];

    assign code_link[0] = lane_0_code;
    assign link_valid[N_LANES] = 1'b0;
    assign link_tag[N_LANES] = 7'd0;
    assign link_index[N_LANES] = 2'd0;
    assign link_data[N_LANES] = 40'd0;

    generate
        for (g = 0; g < N_LANES; g = g + 1) begin : lane
            corr_lane #(
                .LANE(g)
            ) u_lane (
                .clk            (clk),
                .rst_n          (lane_rst_n[g]),
                .scan_en        (scan_en),
                .sample_valid   (group_valid[g / 5]),
                .sample_data    (group_sample[g / 5]),
                .flush          (group_flush[g / 5]),
                .run_active     (group_active[g / 5]),
                .code_in        (code_link[g]),
                .code_out       (code_link[g + 1]),
                .chain_in_valid (link_valid[g + 1]),
                .chain_in_tag   (link_tag[g + 1]),
                .chain_in_index (link_index[g + 1]),
                .chain_in_data  (link_data[g + 1]),
                .chain_out_valid(link_valid[g]),
                .chain_out_tag  (link_tag[g]),
                .chain_out_index(link_index[g]),
                .chain_out_data (link_data[g])
            );
        end
    endgenerate

    // Dump output
    // Words already in the chain when a run starts are dropped here until the
    // flush has reached the lanes, so that the detector sees none of them.
    wire quiet = run_start | root_flush | group_flush[0];

    always @(posedge clk or negedge bank_rst_n) begin
        if (!bank_rst_n) begin
            dump_valid <= 1'b0;
        end else begin
            dump_valid <= link_valid[0] & ~quiet;
        end
    end

    always @(posedge clk) begin
        dump_tag <= link_tag[0];
        dump_index <= link_index[0];
        dump_data <= link_data[0];
    end

endmodule
