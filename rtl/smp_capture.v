// Sample port registers in the ADC clock domain
module smp_capture (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] smp_data,
    input  wire        smp_valid,
    output reg         capture_valid,
    output reg  [15:0] capture_data
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= smp_valid;
        end
    end

    always @(posedge clk) begin
        capture_data <= smp_data;
    end

endmodule
