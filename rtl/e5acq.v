// Galileo E5 acquisition and bit-sync engine, top level
module e5acq #(
    parameter N_LANES = 15
) (
    input  wire        adc_clk,
    input  wire        adc_rst_n,
    input  wire [15:0] smp_data,
    input  wire        smp_valid,

    input  wire        core_clk,
    input  wire        core_rst_n,

    input  wire [31:0] cmd_data,
    input  wire        cmd_valid,
    output wire        cmd_ready,

    output wire [31:0] res_data,
    output wire        res_valid,
    input  wire        res_ready,

    input  wire        scan_en,
    input  wire        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out
);

    localparam HYPOTHESES = 5 * N_LANES;

    // Chains are stitched after placement, which connects scan_in and scan_out.
    assign scan_out = 8'd0;

    // ADC reset
    wire adc_rst_sync_n;

    reset_sync u_adc_reset (
        .clk       (adc_clk),
        .rst_in_n  (adc_rst_n),
        .test_mode (test_mode),
        .rst_n     (adc_rst_sync_n)
    );

    // Core resets
    // Every unit synchronizes the core reset port in its own reset_sync, so that each reset tree
    // stays inside its unit rather than spanning the die.
    wire front_rst_n;
    wire detector_rst_n;
    wire history_rst_n;
    wire engine_rst_n;
    wire xcheck_rst_n;
    wire seq_rst_n;
    wire cmd_rst_n;
    wire res_rst_n;

    reset_sync u_front_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (front_rst_n)
    );

    reset_sync u_detector_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (detector_rst_n)
    );

    reset_sync u_history_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (history_rst_n)
    );

    reset_sync u_engine_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (engine_rst_n)
    );

    reset_sync u_xcheck_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (xcheck_rst_n)
    );

    reset_sync u_seq_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (seq_rst_n)
    );

    reset_sync u_cmd_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (cmd_rst_n)
    );

    reset_sync u_res_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (res_rst_n)
    );

    // Run control and working values
    wire         run_start;
    wire         run_active;
    wire         collecting;
    wire         start_request;
    wire         abort_request;

    wire [31:0]  carrier_a;
    wire [31:0]  carrier_b;
    wire [31:0]  code_rate;
    wire [13:0]  epoch_len;
    wire [14:0]  search_offset;
    wire [6:0]   dwell;
    wire [4:0]   windows;
    wire [31:0]  det_threshold;
    wire [15:0]  pm_threshold;
    wire [3:0]   hist_shift;
    wire [3:0]   bm_shift;
    wire [14:0]  debug;
    wire [111:0] seeds;
    wire [99:0]  pilot_a;
    wire [99:0]  pilot_b;

    // Sample capture and FIFO
    wire        capture_valid;
    wire [15:0] capture_data;
    wire        smp_strobe;
    wire [15:0] smp_word;
    wire        smp_gap;
    wire        adc_in_reset;

    smp_capture u_smp_capture (
        .clk           (adc_clk),
        .rst_n         (adc_rst_sync_n),
        .smp_data      (smp_data),
        .smp_valid     (smp_valid),
        .capture_valid (capture_valid),
        .capture_data  (capture_data)
    );

    smp_fifo u_smp_fifo (
        .adc_clk       (adc_clk),
        .adc_rst_n     (adc_rst_sync_n),
        .capture_valid (capture_valid),
        .capture_data  (capture_data),
        .clk           (core_clk),
        .rst_n         (front_rst_n),
        .scan_en       (scan_en),
        .smp_strobe    (smp_strobe),
        .smp_word      (smp_word),
        .smp_gap       (smp_gap),
        .adc_in_reset  (adc_in_reset)
    );

    // Mixers
    // Both mixers have the same latency, so the bank takes mixer A's valid.
    wire       rot_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    wire       rot_b_valid;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [4:0] rot_a_i;
    wire [4:0] rot_a_q;
    wire [4:0] rot_b_i;
    wire [4:0] rot_b_q;

    mixer u_mixer_a (
        .clk        (core_clk),
        .rst_n      (front_rst_n),
        .scan_en    (scan_en),
        .run_start  (run_start),
        .smp_strobe (smp_strobe),
        .sample_i   (smp_word[3:0]),
        .sample_q   (smp_word[7:4]),
        .carrier    (carrier_a),
        .rot_valid  (rot_valid),
        .rot_i      (rot_a_i),
        .rot_q      (rot_a_q)
    );

    mixer u_mixer_b (
        .clk        (core_clk),
        .rst_n      (front_rst_n),
        .scan_en    (scan_en),
        .run_start  (run_start),
        .smp_strobe (smp_strobe),
        .sample_i   (smp_word[11:8]),
        .sample_q   (smp_word[15:12]),
        .carrier    (carrier_b),
        .rot_valid  (rot_b_valid),
        .rot_i      (rot_b_i),
        .rot_q      (rot_b_q)
    );

    // Code NCO and generators
    wire       gen_start;
    wire       gen_step;
    wire       gen_reload;
    wire [3:0] gen_chips;
    wire [3:0] code_chips;
    wire       code_flag;

    code_nco u_code_nco (
        .clk           (core_clk),
        .rst_n         (front_rst_n),
        .scan_en       (scan_en),
        .run_start     (run_start),
        .smp_strobe    (smp_strobe),
        .code_rate     (code_rate),
        .epoch_len     (epoch_len),
        .search_offset (search_offset),
        .gen_chips     (gen_chips),
        .gen_start     (gen_start),
        .gen_step      (gen_step),
        .gen_reload    (gen_reload),
        .code_chips    (code_chips),
        .code_flag     (code_flag)
    );

    code_gen #(.TAPS_1(14'h20A1), .TAPS_2(14'h28D8)) u_code_ai (
        .clk     (core_clk),
        .scan_en (scan_en),
        .seed_1  (seeds[13:0]),
        .seed_2  (seeds[27:14]),
        .start   (gen_start),
        .step    (gen_step),
        .reload  (gen_reload),
        .chip    (gen_chips[0])
    );

    code_gen #(.TAPS_1(14'h20A1), .TAPS_2(14'h28D8)) u_code_aq (
        .clk     (core_clk),
        .scan_en (scan_en),
        .seed_1  (seeds[41:28]),
        .seed_2  (seeds[55:42]),
        .start   (gen_start),
        .step    (gen_step),
        .reload  (gen_reload),
        .chip    (gen_chips[1])
    );

    code_gen #(.TAPS_1(14'h3408), .TAPS_2(14'h2992)) u_code_bi (
        .clk     (core_clk),
        .scan_en (scan_en),
        .seed_1  (seeds[69:56]),
        .seed_2  (seeds[83:70]),
        .start   (gen_start),
        .step    (gen_step),
        .reload  (gen_reload),
        .chip    (gen_chips[2])
    );

    code_gen #(.TAPS_1(14'h3408), .TAPS_2(14'h2331)) u_code_bq (
        .clk     (core_clk),
        .scan_en (scan_en),
        .seed_1  (seeds[97:84]),
        .seed_2  (seeds[111:98]),
        .start   (gen_start),
        .step    (gen_step),
        .reload  (gen_reload),
        .chip    (gen_chips[3])
    );

    // Correlator bank
    wire        dump_valid;
    wire [6:0]  dump_tag;
    wire [1:0]  dump_index;
    wire [39:0] dump_data;

    corr_bank #(.N_LANES(N_LANES)) u_corr_bank (
        .clk        (core_clk),
        .rst_in_n   (core_rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .run_start  (run_start),
        .run_active (run_active),
        .rot_valid  (rot_valid),
        .rot_a_i    (rot_a_i),
        .rot_a_q    (rot_a_q),
        .rot_b_i    (rot_b_i),
        .rot_b_q    (rot_b_q),
        .code_chips (code_chips),
        .code_flag  (code_flag),
        .dump_valid (dump_valid),
        .dump_tag   (dump_tag),
        .dump_index (dump_index),
        .dump_data  (dump_data)
    );

    // Detector
    wire         full_valid;
    wire [6:0]   full_tag;
    wire [15:0]  full_number;
    wire [159:0] full_values;
    wire         epoch_done;
    wire [15:0]  epoch_number;
    wire         select_done;
    wire [3:0]   cand_count;
    wire [55:0]  cand_tags;
    wire [255:0] cand_sums;
    wire [15:0]  collect_first;
    wire         dwell_valid;
    wire [255:0] dwell_words;
    wire [3:0]   dwell_length;
    wire         dwell_taken;
    wire         dwell_dropped;
    wire         trace_valid;
    wire [255:0] trace_words;
    wire [3:0]   trace_length;
    wire         trace_taken;
    wire         trace_dropped;
    wire         trace_idle;
    wire         trace_lost;

    detector #(.N_LANES(N_LANES)) u_detector (
        .clk               (core_clk),
        .rst_n             (detector_rst_n),
        .scan_en           (scan_en),
        .run_start         (run_start),
        .run_active        (run_active),
        .collecting        (collecting),
        .dwell             (dwell),
        .det_threshold     (det_threshold),
        .debug             (debug),
        .dump_valid        (dump_valid),
        .dump_tag          (dump_tag),
        .dump_index        (dump_index),
        .dump_data         (dump_data),
        .full_valid        (full_valid),
        .full_tag          (full_tag),
        .full_number       (full_number),
        .full_values       (full_values),
        .epoch_done        (epoch_done),
        .epoch_number      (epoch_number),
        .select_done       (select_done),
        .cand_count        (cand_count),
        .cand_tags         (cand_tags),
        .cand_sums         (cand_sums),
        .collect_first     (collect_first),
        .dwell_pkt_valid   (dwell_valid),
        .dwell_pkt_words   (dwell_words),
        .dwell_pkt_length  (dwell_length),
        .dwell_pkt_taken   (dwell_taken),
        .dwell_pkt_dropped (dwell_dropped),
        .trace_pkt_valid   (trace_valid),
        .trace_pkt_words   (trace_words),
        .trace_pkt_length  (trace_length),
        .trace_pkt_taken   (trace_taken),
        .trace_pkt_dropped (trace_dropped),
        .trace_idle        (trace_idle),
        .trace_lost        (trace_lost)
    );

    // History
    wire        window_ready;
    wire [4:0]  ready_index;
    wire        hist_req;
    wire [2:0]  hist_cand;
    wire [8:0]  hist_addr;
    wire        hist_ready;
    wire        hist_rvalid;
    wire [31:0] hist_rdata;

    history u_history (
        .clk           (core_clk),
        .rst_n         (history_rst_n),
        .scan_en       (scan_en),
        .run_start     (run_start),
        .collecting    (collecting),
        .hist_shift    (hist_shift),
        .full_valid    (full_valid),
        .full_tag      (full_tag),
        .full_number   (full_number),
        .full_values   (full_values),
        .epoch_done    (epoch_done),
        .epoch_number  (epoch_number),
        .select_done   (select_done),
        .cand_count    (cand_count),
        .cand_tags     (cand_tags),
        .collect_first (collect_first),
        .window_ready  (window_ready),
        .window_index  (ready_index),
        .hist_req      (hist_req),
        .hist_cand     (hist_cand),
        .hist_addr     (hist_addr),
        .hist_ready    (hist_ready),
        .hist_rvalid   (hist_rvalid),
        .hist_rdata    (hist_rdata)
    );

    // Path-metric engine
    wire        window_busy;
    wire        best_valid;
    wire [2:0]  best_cand;
    wire        best_side;
    wire [6:0]  best_phase;
    wire        best_sign;
    wire [15:0] best_metric;
    wire        window_done;
    wire [4:0]  done_index;
    wire [15:0] pm_cycles;

    pm_engine u_pm_engine (
        .clk          (core_clk),
        .rst_n        (engine_rst_n),
        .scan_en      (scan_en),
        .run_start    (run_start),
        .bm_shift     (bm_shift),
        .pilot_a      (pilot_a),
        .pilot_b      (pilot_b),
        .window_ready (window_ready),
        .ready_index  (ready_index),
        .hist_req     (hist_req),
        .hist_cand    (hist_cand),
        .hist_addr    (hist_addr),
        .hist_ready   (hist_ready),
        .hist_rvalid  (hist_rvalid),
        .hist_rdata   (hist_rdata),
        .window_busy  (window_busy),
        .best_valid   (best_valid),
        .best_cand    (best_cand),
        .best_side    (best_side),
        .best_phase   (best_phase),
        .best_sign    (best_sign),
        .best_metric  (best_metric),
        .window_done  (window_done),
        .window_index (done_index),
        .pm_cycles    (pm_cycles)
    );

    // Cross-check
    wire         result_valid;
    wire [255:0] result_words;
    wire [3:0]   result_length;
    wire         result_taken;
    wire         result_dropped;
    wire         results_idle;
    wire         result_lost;

    xcheck u_xcheck (
        .clk           (core_clk),
        .rst_n         (xcheck_rst_n),
        .scan_en       (scan_en),
        .run_start     (run_start),
        .pm_threshold  (pm_threshold),
        .cand_count    (cand_count),
        .cand_tags     (cand_tags),
        .cand_sums     (cand_sums),
        .best_valid    (best_valid),
        .best_cand     (best_cand),
        .best_side     (best_side),
        .best_phase    (best_phase),
        .best_sign     (best_sign),
        .best_metric   (best_metric),
        .window_index  (done_index),
        .pkt_valid     (result_valid),
        .pkt_words     (result_words),
        .pkt_length    (result_length),
        .pkt_taken     (result_taken),
        .pkt_dropped   (result_dropped),
        .results_idle  (results_idle),
        .result_lost   (result_lost)
    );

    // Sequencer
    wire         event_valid;
    wire [255:0] event_words;
    wire [3:0]   event_length;
    wire         event_taken;
    wire         event_dropped;
    wire         event_lost;
    wire [1:0]   run_state;
    wire [4:0]   run_window;
    wire [3:0]   run_candidates;
    wire [31:0]  sample_count;
    wire [31:0]  gap_count;
    wire [31:0]  dwell_count;

    seq_ctrl u_seq_ctrl (
        .clk            (core_clk),
        .rst_n          (seq_rst_n),
        .scan_en        (scan_en),
        .start_request  (start_request),
        .abort_request  (abort_request),
        .windows        (windows),
        .smp_strobe     (smp_strobe),
        .smp_gap        (smp_gap),
        .adc_in_reset   (adc_in_reset),
        .select_done    (select_done),
        .cand_count     (cand_count),
        .window_ready   (window_ready),
        .ready_index    (ready_index),
        .window_done    (window_done),
        .done_index     (done_index),
        .window_busy    (window_busy),
        .results_idle   (results_idle),
        .trace_idle     (trace_idle),
        .run_start      (run_start),
        .run_active     (run_active),
        .collecting     (collecting),
        .pkt_valid      (event_valid),
        .pkt_words      (event_words),
        .pkt_length     (event_length),
        .pkt_taken      (event_taken),
        .pkt_dropped    (event_dropped),
        .pkt_lost       (event_lost),
        .run_state      (run_state),
        .run_window     (run_window),
        .run_candidates (run_candidates),
        .sample_count   (sample_count),
        .gap_count      (gap_count),
        .dwell_count    (dwell_count)
    );

    // Command decoder
    wire         reply_valid;
    wire [255:0] reply_words;
    wire [3:0]   reply_length;
    wire         reply_taken;
    wire [31:0]  drop_count;

    cmd_dec #(.HYPOTHESES(HYPOTHESES)) u_cmd_dec (
        .clk            (core_clk),
        .rst_n          (cmd_rst_n),
        .scan_en        (scan_en),
        .cmd_data       (cmd_data),
        .cmd_valid      (cmd_valid),
        .cmd_ready      (cmd_ready),
        .run_active     (run_active),
        .start_request  (start_request),
        .abort_request  (abort_request),
        .carrier_a      (carrier_a),
        .carrier_b      (carrier_b),
        .code_rate      (code_rate),
        .epoch_len      (epoch_len),
        .search_offset  (search_offset),
        .dwell          (dwell),
        .windows        (windows),
        .det_threshold  (det_threshold),
        .pm_threshold   (pm_threshold),
        .hist_shift     (hist_shift),
        .bm_shift       (bm_shift),
        .debug          (debug),
        .seeds          (seeds),
        .pilot_a        (pilot_a),
        .pilot_b        (pilot_b),
        .run_state      (run_state),
        .run_window     (run_window),
        .run_candidates (run_candidates),
        .sample_count   (sample_count),
        .gap_count      (gap_count),
        .drop_count     (drop_count),
        .dwell_count    (dwell_count),
        .pm_cycles      (pm_cycles),
        .pkt_valid      (reply_valid),
        .pkt_words      (reply_words),
        .pkt_length     (reply_length),
        .pkt_taken      (reply_taken)
    );

    // Result transmitter
    res_tx u_res_tx (
        .clk            (core_clk),
        .rst_n          (res_rst_n),
        .scan_en        (scan_en),
        .reply_valid    (reply_valid),
        .reply_words    (reply_words),
        .reply_length   (reply_length),
        .reply_taken    (reply_taken),
        .event_valid    (event_valid),
        .event_words    (event_words),
        .event_length   (event_length),
        .event_taken    (event_taken),
        .event_dropped  (event_dropped),
        .event_lost     (event_lost),
        .result_valid   (result_valid),
        .result_words   (result_words),
        .result_length  (result_length),
        .result_taken   (result_taken),
        .result_dropped (result_dropped),
        .result_lost    (result_lost),
        .dwell_valid    (dwell_valid),
        .dwell_words    (dwell_words),
        .dwell_length   (dwell_length),
        .dwell_taken    (dwell_taken),
        .dwell_dropped  (dwell_dropped),
        .trace_valid    (trace_valid),
        .trace_words    (trace_words),
        .trace_length   (trace_length),
        .trace_taken    (trace_taken),
        .trace_dropped  (trace_dropped),
        .trace_lost     (trace_lost),
        .drop_count     (drop_count),
        .res_data       (res_data),
        .res_valid      (res_valid),
        .res_ready      (res_ready)
    );

endmodule
