// Synchronizers whose first stage may resolve either way when its input has just changed
module sync_2ff #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    localparam longint WINDOW_PS = 600;

    reg     [WIDTH-1:0] stage_1;
    reg     [WIDTH-1:0] stage_2;
    reg     [WIDTH-1:0] before_change;
    reg     [WIDTH-1:0] seen;
    reg     [WIDTH-1:0] taken;
    longint             change_time [WIDTH];
    integer             k;

    initial begin
        seen = d;
        before_change = d;
        for (k = 0; k < WIDTH; k = k + 1)
            change_time[k] = -1000000;
    end

    // Latest change of each bit
    always @(d) begin
        for (k = 0; k < WIDTH; k = k + 1) begin
            if (d[k] !== seen[k]) begin
                before_change[k] = seen[k];
                change_time[k] = $time;
            end
        end
        seen = d;
    end

    // A bit that changed within the window takes its old or new value at random
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_1 <= RESET_VALUE;
            stage_2 <= RESET_VALUE;
        end else begin
            for (k = 0; k < WIDTH; k = k + 1) begin
                if ($time - change_time[k] < WINDOW_PS && $urandom_range(0, 1) == 1)
                    taken[k] = before_change[k];
                else
                    taken[k] = d[k];
            end
            stage_1 <= taken;
            stage_2 <= stage_1;
        end
    end

    assign q = stage_2;

endmodule

module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_n
);

    localparam longint WINDOW_PS = 600;

    reg     stage_1;
    reg     stage_2;
    longint release_time;

    initial release_time = -1000000;

    always @(posedge rst_in_n)
        release_time = $time;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage_1 <= 1'b0;
            stage_2 <= 1'b0;
        end else begin
            stage_1 <= ($time - release_time < WINDOW_PS) ? 1'($urandom_range(0, 1)) : 1'b1;
            stage_2 <= stage_1;
        end
    end

    assign rst_n = test_mode ? rst_in_n : stage_2;

endmodule
