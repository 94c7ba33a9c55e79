// Carrier wipe-off for one sideband. A 32-bit NCO gives the phase of each
// sample, the top two phase bits (rounded) turn the sample by quarter turns,
// and eight CORDIC stages turn it by the rest. The gain is then removed with
// a multiply by 39/4096 and the result saturated to -15..15.
module mixer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        run_start,
    input  wire        smp_strobe,
    input  wire [3:0]  sample_i,
    input  wire [3:0]  sample_q,
    input  wire [31:0] carrier,
    output wire        rot_valid,
    output reg  [4:0]  rot_i,
    output reg  [4:0]  rot_q
);

    integer k;

    // Carrier NCO
    wire        phase_clk;
    reg  [31:0] phase;
    wire [31:0] phase_now = run_start ? 32'd0 : phase;

    clk_gate u_phase_gate (
        .clk        (clk),
        .enable     (smp_strobe | run_start),
        .test_enable(scan_en),
        .gclk       (phase_clk)
    );

    always @(posedge phase_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 32'd0;
        end else if (smp_strobe) begin
            phase <= phase_now + carrier;
        end else begin
            phase <= 32'd0;
        end
    end

    // Valid pipeline, cleared at a run start
    reg [11:0] valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 12'd0;
        end else if (run_start) begin
            valid <= {11'd0, smp_strobe};
        end else begin
            valid <= {valid[10:0], smp_strobe};
        end
    end

    assign rot_valid = valid[11];

    // Input stage
    reg [15:0] angle;
    reg [3:0]  in_i;
    reg [3:0]  in_q;

    always @(posedge clk) begin
        angle <= phase_now[31:16];
        in_i <= sample_i;
        in_q <= sample_q;
    end

    // Quarter turns and residual angle
    wire [1:0] quadrant = angle[15:14] + {1'b0, angle[13]};
    wire [4:0] wide_i = {in_i[3], in_i};
    wire [4:0] wide_q = {in_q[3], in_q};
    wire [4:0] neg_i = 5'd0 - wide_i;
    wire [4:0] neg_q = 5'd0 - wide_q;
    wire [3:0] turn;

    assign turn[0] = (quadrant == 2'd0);
    assign turn[1] = (quadrant == 2'd1);
    assign turn[2] = (quadrant == 2'd2);
    assign turn[3] = (quadrant == 2'd3);

    wire [4:0] start_x = ({5{turn[0]}} & wide_i) | ({5{turn[1]}} & wide_q)
                       | ({5{turn[2]}} & neg_i) | ({5{turn[3]}} & neg_q);
    wire [4:0] start_y = ({5{turn[0]}} & wide_q) | ({5{turn[1]}} & neg_i)
                       | ({5{turn[2]}} & neg_q) | ({5{turn[3]}} & wide_i);

    reg signed [11:0] x [0:8];
    reg signed [11:0] y [0:8];
    reg signed [15:0] z [0:7];

    always @(posedge clk) begin
        x[0] <= {{1{start_x[4]}}, start_x, 6'd0};
        y[0] <= {{1{start_y[4]}}, start_y, 6'd0};
        z[0] <= 16'sd0 - {{2{angle[13]}}, angle[13:0]};
    end

    // CORDIC stages
    function signed [15:0] step_angle;
        input integer index;
        begin
            case (index)
                0:       step_angle = 16'sd8192;
                1:       step_angle = 16'sd4836;
                2:       step_angle = 16'sd2555;
                3:       step_angle = 16'sd1297;
                4:       step_angle = 16'sd651;
                5:       step_angle = 16'sd326;
                6:       step_angle = 16'sd163;
                default: step_angle = 16'sd81;
            endcase
        end
    endfunction

    always @(posedge clk) begin
        for (k = 0; k < 8; k = k + 1) begin
            if (z[k][15]) begin
                x[k + 1] <= x[k] + (y[k] >>> k);
                y[k + 1] <= y[k] - (x[k] >>> k);
            end else begin
                x[k + 1] <= x[k] - (y[k] >>> k);
                y[k + 1] <= y[k] + (x[k] >>> k);
            end
        end
        for (k = 0; k < 7; k = k + 1) begin
            if (z[k][15]) begin
                z[k + 1] <= z[k] + step_angle(k);
            end else begin
                z[k + 1] <= z[k] - step_angle(k);
            end
        end
    end

    // Gain removal, x * 39 in two additions
    reg signed [17:0] high_x;
    reg signed [17:0] low_x;
    reg signed [17:0] high_y;
    reg signed [17:0] low_y;

    wire signed [17:0] wide_x = {{6{x[8][11]}}, x[8]};
    wire signed [17:0] wide_y = {{6{y[8][11]}}, y[8]};

    always @(posedge clk) begin
        high_x <= (wide_x <<< 5) + (wide_x <<< 2);
        low_x <= (wide_x <<< 1) + wide_x + 18'sd2048;
        high_y <= (wide_y <<< 5) + (wide_y <<< 2);
        low_y <= (wide_y <<< 1) + wide_y + 18'sd2048;
    end

    wire signed [17:0] sum_x = high_x + low_x;
    wire signed [17:0] sum_y = high_y + low_y;

    // Takes the sum before the shift by 12
    function [4:0] saturate;
        input signed [17:0] v;
        begin
            if (v >= 18'sd65536) begin
                saturate = 5'd15;
            end else if (v < -18'sd61440) begin
                saturate = 5'b10001;
            end else begin
                saturate = v[16:12];
            end
        end
    endfunction

    always @(posedge clk) begin
        rot_i <= saturate(sum_x);
        rot_q <= saturate(sum_y);
    end

endmodule
