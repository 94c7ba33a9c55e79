// Reset synchronizer, asynchronous assert and synchronous release
module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_n
);

    reg stage_1;
    reg stage_2;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage_1 <= 1'b0;
            stage_2 <= 1'b0;
        end else begin
            stage_1 <= 1'b1;
            stage_2 <= stage_1;
        end
    end

    // Scan needs the port reset directly
    assign rst_n = test_mode ? rst_in_n : stage_2;

endmodule
