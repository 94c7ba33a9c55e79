// Millisecond history of the candidates. During collection every dump of a
// candidate's hypothesis becomes two words, one a sideband, in that candidate's
// SRAM at {window[0], sideband, millisecond}, and window_ready follows the last
// write of each 100 ms window. The engine reads through one port, and a history
// write to the same SRAM takes the cycle first.
module history (
  input clk,
  input rst_n,
  input scan_en,
  input run_start,
  input collecting,
  input [3:0] hist_shift,
  input full_valid,
  input [6:0] full_tag,
  input [15:0] full_number,
  input [159:0] full_values,
  input epoch_done,
  input [15:0] epoch_number,
  input select_done,
  input [3:0] cand_count,
  input [55:0] cand_tags,
  input [15:0] collect_first,
  output reg window_ready,
  output reg [4:0] window_index,
  input hist_req,
  input [2:0] hist_cand,
  input [8:0] hist_addr,
  output hist_ready,
  output reg hist_rvalid,
  output reg [31:0] hist_rdata
);

  genvar c;
  genvar v;

  // Window tracking
  reg armed;
  reg active;
  reg [6:0] millisecond;
  reg [4:0] window;
  reg [15:0] expected_number;
  reg [1:0] ready_delay;
  reg [4:0] ready_window;

  wire epoch_before_first = (epoch_number + 16'd1) == collect_first;
  wire window_end = active & epoch_done & (millisecond == 7'd99);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      active <= 1'b0;
      millisecond <= 7'd0;
      window <= 5'd0;
      ready_delay <= 2'd0;
      expected_number <= 16'd0;
      ready_window <= 5'd0;
      window_ready <= 1'b0;
      window_index <= 5'd0;
    end else begin
      ready_delay <= {ready_delay[0], window_end & collecting};
      window_ready <= ready_delay[1];
      if (ready_delay[1]) begin
        window_index <= ready_window;
      end
      if (run_start) begin
        armed <= 1'b0;
        active <= 1'b0;
      end else if (select_done && cand_count != 4'd0) begin
        armed <= 1'b1;
        active <= 1'b0;
      end else if (epoch_done) begin
        if (armed && epoch_before_first) begin
          armed <= 1'b0;
          active <= 1'b1;
          millisecond <= 7'd0;
          window <= 5'd0;
          expected_number <= collect_first;
        end else if (active) begin
          expected_number <= expected_number + 16'd1;
          if (millisecond == 7'd99) begin
            millisecond <= 7'd0;
            window <= window + 5'd1;
            ready_window <= window;
          end else begin
            millisecond <= millisecond + 7'd1;
          end
        end
      end
    end
  end

  // Candidate of the dump
  wire [7:0] cand_match;

  generate
    for (c = 0; c < 8; c = c + 1) begin : g_match
      assign cand_match[c] = (cand_tags[7 * c +: 7] == full_tag) & (cand_count > c);
    end
  endgenerate

  wire take_dump = full_valid & active & collecting & (full_number == expected_number) & (|cand_match);

  // Scaled bytes
  function [7:0] scale_byte;
    input [19:0] value;
    input [3:0] shift;
    reg [19:0] shifted;
    begin
      shifted = $signed(value) >>> shift;
      if ($signed(shifted) > 20'sd127) begin
        scale_byte = 8'h7F;
      end else if ($signed(shifted) < -20'sd128) begin
        scale_byte = 8'h80;
      end else begin
        scale_byte = shifted[7:0];
      end
    end
  endfunction

  // Local copy of the working shift, which only changes at a start
  reg [3:0] byte_shift;

  always @(posedge clk) begin
    byte_shift <= hist_shift;
  end

  wire [63:0] dump_bytes;

  generate
    for (v = 0; v < 8; v = v + 1) begin : g_bytes
      assign dump_bytes[8 * v +: 8] = scale_byte(full_values[20 * v +: 20], byte_shift);
    end
  endgenerate

  // Sideband 0 is written in the cycle after the dump and sideband 1 in the next.
  // One candidate's dumps are an epoch apart, so the two writes of consecutive
  // dumps always go to different SRAMs.
  reg first_valid;
  reg [7:0] first_select;
  reg [31:0] first_word;
  reg [31:0] second_word;
  reg [7:0] first_addr;
  reg [7:0] second_select;
  reg [31:0] second_hold;
  reg [7:0] second_addr;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_select <= 8'd0;
      second_select <= 8'd0;
    end else begin
      first_valid <= take_dump;
      first_select <= take_dump ? cand_match : 8'd0;
      second_select <= first_select;
    end
  end

  always @(posedge clk) begin
    if (take_dump) begin
      first_word <= dump_bytes[31:0];
      second_word <= dump_bytes[63:32];
      first_addr <= {window[0], millisecond};
    end
    if (first_valid) begin
      second_hold <= second_word;
      second_addr <= first_addr;
    end
  end

  // SRAM ports
  wire [7:0] read_select = {7'd0, hist_req} << hist_cand;
  wire [7:0] write_busy = first_select | second_select;
  wire [31:0] cand_rdata [0:7];

  assign hist_ready = ~write_busy[hist_cand];

  generate
    for (c = 0; c < 8; c = c + 1) begin : g_sram
      wire write_first = first_select[c];
      wire write_second = second_select[c];
      wire read_now = read_select[c] & ~write_busy[c];
      wire [8:0] addr = write_first ? {first_addr[7], 1'b0, first_addr[6:0]}
        : write_second ? {second_addr[7], 1'b1, second_addr[6:0]}
        : hist_addr;

      sram_512x32 u_history (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .cs(write_first | write_second | read_now),
        .we(write_first | write_second),
        .addr(addr),
        .wdata(write_first ? first_word : second_hold),
        .rdata(cand_rdata[c])
      );
    end
  endgenerate

  // Read return
  reg [7:0] read_pipe [0:1];
  wire [31:0] read_terms [0:7];
  wire [31:0] read_merged [0:7];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe[0] <= 8'd0;
      read_pipe[1] <= 8'd0;
      hist_rvalid <= 1'b0;
    end else begin
      read_pipe[0] <= read_select & ~write_busy;
      read_pipe[1] <= read_pipe[0];
      hist_rvalid <= |read_pipe[1];
    end
  end

  generate
    for (c = 0; c < 8; c = c + 1) begin : g_return
      assign read_terms[c] = cand_rdata[c] & {32{read_pipe[1][c]}};
      if (c == 0) begin : g_first
        assign read_merged[c] = read_terms[c];
      end else begin : g_next
        assign read_merged[c] = read_merged[c - 1] | read_terms[c];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (|read_pipe[1]) begin
      hist_rdata <= read_merged[7];
    end
  end

endmodule
