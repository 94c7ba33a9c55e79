// Run sequencer. A run goes from idle to search on START, to collection when a
// dwell gives candidates, and back to idle after the last window, on ABORT, or
// through a fresh search after a sample gap. Each end of a run queues an EVENT,
// which is only offered once the result and trace sources hold nothing, so that
// it leaves behind every packet of its run. The sample, gap and dwell counts of
// the STATUS packet are kept here.
module seq_ctrl (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         start_request,
    input  wire         abort_request,
    input  wire [4:0]   windows,

    input  wire         smp_strobe,
    input  wire         smp_gap,
    input  wire         adc_in_reset,

    input  wire         select_done,
    input  wire [3:0]   cand_count,
    input  wire         window_ready,
    input  wire [4:0]   ready_index,
    input  wire         window_done,
    input  wire [4:0]   done_index,
    input  wire         window_busy,
    input  wire         results_idle,
    input  wire         trace_idle,

    output wire         run_start,
    output wire         run_active,
    output wire         collecting,

    output reg          pkt_valid,
    output wire [255:0] pkt_words,
    output wire [3:0]   pkt_length,
    input  wire         pkt_taken,
    input  wire         pkt_dropped,
    output reg          pkt_lost,

    output wire [1:0]   run_state,
    output reg  [4:0]   run_window,
    output reg  [3:0]   run_candidates,
    output reg  [31:0]  sample_count,
    output reg  [31:0]  gap_count,
    output reg  [31:0]  dwell_count
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] SEARCH = 2'd1;
    localparam [1:0] COLLECT = 2'd2;

    localparam [7:0] EVENT_DONE = 8'd0;
    localparam [7:0] EVENT_RESTART = 8'd1;
    localparam [7:0] EVENT_ABORT = 8'd2;

    reg  [1:0] state;

    // The ADC reset reads as asserted until the core first sees the ADC side
    // running, so only a later rise counts as a gap.
    reg        adc_reset_seen;

    assign run_active = state != IDLE;
    assign collecting = state == COLLECT;
    assign run_state = state;

    // Every gate with reset flops behind it also opens during reset. The flops
    // then take their reset value on a clock edge as well, which a simulator
    // needs when the reset never shows it a falling edge.
    wire in_reset = ~rst_n;

    // Run events
    wire adc_reset_rise = adc_in_reset & ~adc_reset_seen;
    wire gap = (smp_strobe & smp_gap) | adc_reset_rise;
    wire begin_run = start_request & ~run_active;
    wire abort_run = abort_request & run_active;
    wire restart_run = gap & run_active & ~abort_run;
    wire last_window = collecting & window_done & (done_index == windows - 5'd1);
    wire finish_run = last_window & ~abort_run & ~restart_run;
    wire begin_collect = (state == SEARCH) & select_done & (cand_count != 4'd0) & ~abort_run & ~restart_run;
    wire end_run = abort_run | restart_run | finish_run;

    // run_start goes out in the cycle of the gap strobe, which the front end
    // then takes as sample 0 of the new run.
    assign run_start = begin_run | restart_run;

    // Run state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            adc_reset_seen <= 1'b1;
        end else begin
            adc_reset_seen <= adc_in_reset;
            if (begin_run | restart_run)
                state <= SEARCH;
            else if (abort_run | finish_run)
                state <= IDLE;
            else if (begin_collect)
                state <= COLLECT;
        end
    end

    // Collection window and candidates
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_window <= 5'd0;
            run_candidates <= 4'd0;
        end else if (begin_run | restart_run) begin
            run_window <= 5'd0;
            run_candidates <= 4'd0;
        end else begin
            if (begin_collect)
                run_candidates <= cand_count;
            if (collecting & window_ready)
                run_window <= ready_index + 5'd1;
        end
    end

    // Event source
    // An event waits until the engine has stopped and both packet sources
    // have been idle for three cycles, because the engine's last best and a
    // trace can reach their sources a few cycles after the pulse that ended
    // the run. After an ABORT the engine finishes its window first.
    reg        event_waiting;
    reg  [7:0] event_code;
    reg  [2:0] idle_history;
    wire       sources_idle = results_idle & trace_idle & ~window_busy;
    wire       event_held = event_waiting | pkt_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_waiting <= 1'b0;
            event_code <= EVENT_DONE;
            idle_history <= 3'd0;
            pkt_valid <= 1'b0;
            pkt_lost <= 1'b0;
        end else begin
            idle_history <= end_run ? 3'd0 : {idle_history[1:0], sources_idle};
            pkt_lost <= end_run & event_held;
            if (end_run & ~event_held) begin
                event_waiting <= 1'b1;
                event_code <= abort_run ? EVENT_ABORT : restart_run ? EVENT_RESTART : EVENT_DONE;
            end else if (event_waiting & (&idle_history) & sources_idle) begin
                event_waiting <= 1'b0;
                pkt_valid <= 1'b1;
            end else if (pkt_taken | pkt_dropped) begin
                pkt_valid <= 1'b0;
            end
        end
    end

    assign pkt_words = {224'd0, 8'hA3, 8'd0, event_code, 8'd0};
    assign pkt_length = 4'd1;

    // Status counters
    wire sample_clk;
    wire gap_clk;
    wire dwell_clk;
    wire count_dwell = run_active & select_done;

    clk_gate u_sample_gate (
        .clk         (clk),
        .enable      (smp_strobe | in_reset),
        .test_enable (scan_en),
        .gclk        (sample_clk)
    );

    clk_gate u_gap_gate (
        .clk         (clk),
        .enable      (gap | in_reset),
        .test_enable (scan_en),
        .gclk        (gap_clk)
    );

    clk_gate u_dwell_gate (
        .clk         (clk),
        .enable      (count_dwell | begin_run | in_reset),
        .test_enable (scan_en),
        .gclk        (dwell_clk)
    );

    always @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n)
            sample_count <= 32'd0;
        else
            sample_count <= sample_count + 32'd1;
    end

    always @(posedge gap_clk or negedge rst_n) begin
        if (!rst_n)
            gap_count <= 32'd0;
        else
            gap_count <= gap_count + 32'd1;
    end

    // Words 6 and 7 of STATUS restart at START but not at a restart after a gap.
    always @(posedge dwell_clk or negedge rst_n) begin
        if (!rst_n)
            dwell_count <= 32'd0;
        else if (begin_run)
            dwell_count <= 32'd0;
        else
            dwell_count <= dwell_count + 32'd1;
    end

endmodule
