// Command decoder. Words from the command link are registered at the pin and
// queued, then parsed one a cycle into configuration writes, run requests and
// replies (READ, STATUS, ERROR). A reply is held here until the result
// transmitter writes it, and parsing stops meanwhile, so cmd_ready drops in the
// same cycle as the reply appears. START copies the configuration into the
// working registers that the datapath uses for the whole run.
module cmd_dec #(
    parameter HYPOTHESES = 100
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [31:0]  cmd_data,
    input  wire         cmd_valid,
    output reg          cmd_ready,

    input  wire         run_active,
    output reg          start_request,
    output reg          abort_request,

    output reg  [31:0]  carrier_a,
    output reg  [31:0]  carrier_b,
    output reg  [31:0]  code_rate,
    output reg  [13:0]  epoch_len,
    output reg  [14:0]  search_offset,
    output reg  [6:0]   dwell,
    output reg  [4:0]   windows,
    output reg  [31:0]  det_threshold,
    output reg  [15:0]  pm_threshold,
    output reg  [3:0]   hist_shift,
    output reg  [3:0]   bm_shift,
    output reg  [14:0]  debug,
    output reg  [111:0] seeds,
    output reg  [99:0]  pilot_a,
    output reg  [99:0]  pilot_b,

    input  wire [1:0]   run_state,
    input  wire [4:0]   run_window,
    input  wire [3:0]   run_candidates,
    input  wire [31:0]  sample_count,
    input  wire [31:0]  gap_count,
    input  wire [31:0]  drop_count,
    input  wire [31:0]  dwell_count,
    input  wire [15:0]  pm_cycles,

    output reg          pkt_valid,
    output wire [255:0] pkt_words,
    output reg  [3:0]   pkt_length,
    input  wire         pkt_taken
);

    localparam REGISTERS = 28;
    localparam QUEUE_DEPTH = 4;

    localparam [7:0] OP_WRITE = 8'h01;
    localparam [7:0] OP_READ = 8'h02;
    localparam [7:0] OP_START = 8'h03;
    localparam [7:0] OP_ABORT = 8'h04;
    localparam [7:0] OP_STATUS = 8'h05;

    localparam [7:0] PKT_STATUS = 8'hA0;
    localparam [7:0] PKT_READ = 8'hA1;
    localparam [7:0] PKT_ERROR = 8'hA2;

    localparam [7:0] ERR_OPCODE = 8'd1;
    localparam [7:0] ERR_EMPTY_WRITE = 8'd2;
    localparam [7:0] ERR_ADDRESS = 8'd3;
    localparam [7:0] ERR_RANGE = 8'd4;
    localparam [7:0] ERR_BUSY = 8'd5;

    localparam [8:0] HYPOTHESES_ADDRESS = 9'h030;
    localparam [31:0] HYPOTHESES_VALUE = HYPOTHESES;

    // Register map: index 0 to 11 at 0x00, seeds at 0x10, pilot words at 0x20
    function [8:0] register_address;
        input integer index;
        begin
            if (index < 12)
                register_address = index[8:0];
            else if (index < 20)
                register_address = 9'h010 + index[8:0] - 9'd12;
            else
                register_address = 9'h020 + index[8:0] - 9'd20;
        end
    endfunction

    // Bits [7:2] of debug are not held
    function [31:0] register_mask;
        input integer index;
        begin
            register_mask = (index == 11) ? 32'h0000_7F03 : 32'hFFFF_FFFF;
        end
    endfunction

    function integer register_width;
        input integer index;
        begin
            case (index)
                3: register_width = 14;
                4: register_width = 15;
                5: register_width = 7;
                6: register_width = 5;
                8: register_width = 16;
                9: register_width = 4;
                10: register_width = 4;
                11: register_width = 15;
                default: register_width = (index >= 12 && index < 20) ? 14 : 32;
            endcase
        end
    endfunction

    function [31:0] register_reset;
        input integer index;
        begin
            case (index)
                2: register_reset = 32'h8000_0000;
                3: register_reset = 32'd10230;
                5: register_reset = 32'd1;
                6: register_reset = 32'd20;
                7: register_reset = 32'h0010_0000;
                8: register_reset = 32'h0000_0100;
                9: register_reset = 32'd4;
                10: register_reset = 32'd6;
                default: register_reset = (index >= 12 && index < 20) ? 32'h0000_3FFF : 32'd0;
            endcase
        end
    endfunction

    genvar i;

    // Every gate with reset flops behind it also opens during reset. The flops
    // then take their reset value on a clock edge as well, which a simulator
    // needs when the reset never shows it a falling edge.
    wire in_reset = ~rst_n;

    // Port register
    // Both pin registers run on the free clock with no enable, so that their
    // clock arrival stays with the other port registers.
    reg  [31:0] port_word;
    reg         port_full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_word <= 32'd0;
            port_full <= 1'b0;
        end else begin
            port_word <= cmd_data;
            port_full <= cmd_valid & cmd_ready;
        end
    end

    // Word queue
    reg  [QUEUE_DEPTH-1:0] queue_write;
    reg  [QUEUE_DEPTH-1:0] queue_read;
    reg  [2:0]             queue_count;
    wire [32*QUEUE_DEPTH-1:0] queue_words;
    wire                   head_valid = queue_count != 3'd0;
    wire                   parse;
    reg  [31:0]            head_word;
    integer                slot;

    generate
        for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin : queue_slot
            wire        slot_clk;
            reg  [31:0] word;

            clk_gate u_clk_gate (
                .clk         (clk),
                .enable      (port_full & queue_write[i]),
                .test_enable (scan_en),
                .gclk        (slot_clk)
            );

            always @(posedge slot_clk) begin
                word <= port_word;
            end

            assign queue_words[32*i +: 32] = word;
        end
    endgenerate

    always @(*) begin
        head_word = 32'd0;
        for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1)
            head_word = head_word | ({32{queue_read[slot]}} & queue_words[32*slot +: 32]);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 4'b0001;
            queue_read <= 4'b0001;
            queue_count <= 3'd0;
        end else begin
            if (port_full)
                queue_write <= {queue_write[QUEUE_DEPTH-2:0], queue_write[QUEUE_DEPTH-1]};
            if (parse)
                queue_read <= {queue_read[QUEUE_DEPTH-2:0], queue_read[QUEUE_DEPTH-1]};
            queue_count <= queue_count + {2'd0, port_full} - {2'd0, parse};
        end
    end

    // Parser context
    reg        in_write;
    reg  [8:0] write_address;
    reg  [7:0] write_left;
    wire       reply_pending = pkt_valid;

    assign parse = head_valid & ~reply_pending;

    wire [7:0] opcode = head_word[31:24];
    wire       is_header = parse & ~in_write;
    wire       is_data = parse & in_write;
    wire       op_write = opcode == OP_WRITE;
    wire       op_read = opcode == OP_READ;
    wire       op_start = opcode == OP_START;
    wire       op_abort = opcode == OP_ABORT;
    wire       op_status = opcode == OP_STATUS;
    wire       op_known = op_write | op_read | op_start | op_abort | op_status;
    wire       write_empty = head_word[15:8] == 8'd0;

    // A START is in flight for one cycle before seq_ctrl leaves idle.
    wire       run_busy = run_active | start_request;

    // Address decode
    wire [8:0]           target = in_write ? write_address : {1'b0, head_word[23:16]};
    wire [REGISTERS-1:0] select;
    wire                 select_hypotheses = target == HYPOTHESES_ADDRESS;

    generate
        for (i = 0; i < REGISTERS; i = i + 1) begin : decode
            assign select[i] = target == register_address(i);
        end
    endgenerate

    wire mapped = (|select) | select_hypotheses;

    // Range checks on the listed bits
    wire code_rate_ok = head_word >= 32'h7EB8_51EC && head_word <= 32'h8147_AE14;
    wire epoch_len_ok = |head_word[13:7];
    wire dwell_ok = head_word[6:0] != 7'd0 && head_word[6:0] <= 7'd64;
    wire windows_ok = head_word[4:0] != 5'd0 && head_word[4:0] <= 5'd20;
    wire hist_shift_ok = head_word[3:0] <= 4'd12;
    wire value_ok = (~select[2] | code_rate_ok) & (~select[3] | epoch_len_ok) & (~select[5] | dwell_ok) & (~select[6] | windows_ok) & (~select[9] | hist_shift_ok);

    wire write_ok = is_data & (|select) & value_ok;
    wire [REGISTERS-1:0] write_enable = {REGISTERS{write_ok}} & select;

    // Configuration registers
    wire [32*REGISTERS-1:0] config_values;

    generate
        for (i = 0; i < REGISTERS; i = i + 1) begin : config_reg
            localparam integer WIDTH = register_width(i);
            localparam [31:0] RESET = register_reset(i);
            localparam [31:0] MASK = register_mask(i);
            reg [WIDTH-1:0] value;

            if (WIDTH >= 8) begin : gated
                wire register_clk;

                clk_gate u_clk_gate (
                    .clk         (clk),
                    .enable      (write_enable[i] | in_reset),
                    .test_enable (scan_en),
                    .gclk        (register_clk)
                );

                always @(posedge register_clk or negedge rst_n) begin
                    if (!rst_n)
                        value <= RESET[WIDTH-1:0];
                    else
                        value <= head_word[WIDTH-1:0] & MASK[WIDTH-1:0];
                end
            end else begin : plain
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        value <= RESET[WIDTH-1:0];
                    else if (write_enable[i])
                        value <= head_word[WIDTH-1:0] & MASK[WIDTH-1:0];
                end
            end

            assign config_values[32*i +: 32] = {{(32-WIDTH){1'b0}}, value};
        end
    endgenerate

    // Read select
    reg     [31:0] read_value;
    integer        entry;

    always @(*) begin
        read_value = {32{select_hypotheses}} & HYPOTHESES_VALUE;
        for (entry = 0; entry < REGISTERS; entry = entry + 1)
            read_value = read_value | ({32{select[entry]}} & config_values[32*entry +: 32]);
    end

    // Command outcome
    wire start_ok = is_header & op_start & ~run_busy;
    wire abort_ok = is_header & op_abort & run_busy;
    wire read_ok = is_header & op_read & mapped;
    wire status_ok = is_header & op_status;

    wire error_opcode = is_header & ~op_known;
    wire error_empty = is_header & op_write & write_empty;
    wire error_busy = is_header & op_start & run_busy;
    wire error_read = is_header & op_read & ~mapped;
    wire error_address = is_data & ~(|select);
    wire error_range = is_data & (|select) & ~value_ok;
    wire error_any = error_opcode | error_empty | error_busy | error_read | error_address | error_range;

    reg [7:0] error_code;
    reg [7:0] error_byte;

    always @(*) begin
        error_code = ERR_OPCODE;
        error_byte = opcode;
        if (error_empty)
            error_code = ERR_EMPTY_WRITE;
        if (error_busy)
            error_code = ERR_BUSY;
        if (error_read | error_address) begin
            error_code = ERR_ADDRESS;
            error_byte = target[7:0];
        end
        if (error_range) begin
            error_code = ERR_RANGE;
            error_byte = target[7:0];
        end
    end

    wire new_reply = error_any | read_ok | status_ok;

    reg [31:0] cmd_errors;

    // Parser step
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_write <= 1'b0;
            write_address <= 9'd0;
            write_left <= 8'd0;
        end else if (is_header) begin
            in_write <= op_write & ~write_empty;
            write_address <= {1'b0, head_word[23:16]};
            write_left <= head_word[15:8];
        end else if (is_data) begin
            in_write <= write_left != 8'd1;
            write_address <= write_address + 9'd1;
            write_left <= write_left - 8'd1;
        end
    end

    // Run requests
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_request <= 1'b0;
            abort_request <= 1'b0;
        end else begin
            start_request <= start_ok;
            abort_request <= abort_ok;
        end
    end

    // Reply packet
    wire        reply_clk;
    wire        status_clk;
    reg [31:0]  reply_header;
    reg [31:0]  reply_value;
    reg [191:0] reply_status;

    clk_gate u_reply_gate (
        .clk         (clk),
        .enable      (new_reply | in_reset),
        .test_enable (scan_en),
        .gclk        (reply_clk)
    );

    always @(posedge reply_clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_header <= 32'd0;
            reply_value <= 32'd0;
        end else begin
            if (error_any)
                reply_header <= {PKT_ERROR, 8'd0, error_code, error_byte};
            else if (read_ok)
                reply_header <= {PKT_READ, 8'd1, 8'd0, target[7:0]};
            else
                reply_header <= {PKT_STATUS, 8'd7, 16'd0};
            // A STATUS right behind a START sees the search that START begins
            if (status_ok & start_request)
                reply_value <= {30'd0, 2'd1};
            else if (status_ok)
                reply_value <= {8'd0, 4'd0, run_candidates, 3'd0, run_window, 6'd0, run_state};
            else
                reply_value <= read_value;
        end
    end

    // STATUS words 2 to 7
    clk_gate u_status_gate (
        .clk         (clk),
        .enable      (status_ok | in_reset),
        .test_enable (scan_en),
        .gclk        (status_clk)
    );

    always @(posedge status_clk or negedge rst_n) begin
        if (!rst_n)
            reply_status <= 192'd0;
        else
            reply_status <= {16'd0, pm_cycles, dwell_count, cmd_errors, drop_count, gap_count, sample_count};
    end

    assign pkt_words = {reply_status, reply_value, reply_header};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pkt_valid <= 1'b0;
            pkt_length <= 4'd0;
        end else if (new_reply) begin
            pkt_valid <= 1'b1;
            pkt_length <= error_any ? 4'd1 : read_ok ? 4'd2 : 4'd8;
        end else if (pkt_taken) begin
            pkt_valid <= 1'b0;
        end
    end

    // Error count
    wire       errors_clk;

    clk_gate u_errors_gate (
        .clk         (clk),
        .enable      (error_any | in_reset),
        .test_enable (scan_en),
        .gclk        (errors_clk)
    );

    always @(posedge errors_clk or negedge rst_n) begin
        if (!rst_n)
            cmd_errors <= 32'd0;
        else
            cmd_errors <= cmd_errors + 32'd1;
    end

    // Link flow control
    // We keep room for every word that can still arrive after cmd_ready
    // falls: the one in the port register and the one on the pins.
    wire [2:0] words_in_flight = queue_count + {2'd0, port_full} + {2'd0, cmd_ready};
    wire       reply_next = new_reply | (pkt_valid & ~pkt_taken);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cmd_ready <= 1'b0;
        else
            cmd_ready <= words_in_flight < 3'd4 && !reply_next;
    end

    // Working registers
    wire working_clk;

    clk_gate u_working_gate (
        .clk         (clk),
        .enable      (start_ok | in_reset),
        .test_enable (scan_en),
        .gclk        (working_clk)
    );

    always @(posedge working_clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_a <= 32'd0;
            carrier_b <= 32'd0;
            code_rate <= 32'h8000_0000;
            epoch_len <= 14'd10230;
            search_offset <= 15'd0;
            dwell <= 7'd1;
            windows <= 5'd20;
            det_threshold <= 32'h0010_0000;
            pm_threshold <= 16'h0100;
            hist_shift <= 4'd4;
            bm_shift <= 4'd6;
            debug <= 15'd0;
            seeds <= {8{14'h3FFF}};
            pilot_a <= 100'd0;
            pilot_b <= 100'd0;
        end else begin
            carrier_a <= config_reg[0].value;
            carrier_b <= config_reg[1].value;
            code_rate <= config_reg[2].value;
            epoch_len <= config_reg[3].value;
            search_offset <= config_reg[4].value;
            dwell <= config_reg[5].value;
            windows <= config_reg[6].value;
            det_threshold <= config_reg[7].value;
            pm_threshold <= config_reg[8].value;
            hist_shift <= config_reg[9].value;
            bm_shift <= config_reg[10].value;
            debug <= config_reg[11].value;
            seeds <= {config_reg[19].value, config_reg[18].value, config_reg[17].value, config_reg[16].value, config_reg[15].value, config_reg[14].value, config_reg[13].value, config_reg[12].value};
            pilot_a <= {config_reg[23].value[3:0], config_reg[22].value, config_reg[21].value, config_reg[20].value};
            pilot_b <= {config_reg[27].value[3:0], config_reg[26].value, config_reg[25].value, config_reg[24].value};
        end
    end

endmodule
