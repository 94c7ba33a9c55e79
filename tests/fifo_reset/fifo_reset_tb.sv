// Random resets of both clock domains around the sample capture and FIFO
module fifo_reset_tb;

    localparam longint CORE_HALF = 4650;
    localparam longint NOMINAL_ADC_HALF = 24450;

    int unsigned seed;
    int          trials;
    longint      adc_half;
    longint      min_core;
    longint      core_phase;
    longint      adc_phase;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("trials=%d", trials)) trials = 200;
        if (!$value$plusargs("adc_half=%d", adc_half)) adc_half = NOMINAL_ADC_HALF;
        if (!$value$plusargs("min_core=%d", min_core)) min_core = 0;
        void'($urandom(seed));
        core_phase = 1 + longint'($urandom_range(0, 9299));
        adc_phase = 1 + longint'($urandom_range(0, 48899));
    end

    // Clocks
    logic core_clk = 1'b0;
    logic adc_clk = 1'b0;

    initial begin
        #1;
        #(core_phase);
        forever #(CORE_HALF) core_clk = ~core_clk;
    end

    initial begin
        #1;
        #(adc_phase);
        forever #(adc_half) adc_clk = ~adc_clk;
    end

    // Units under test
    logic        core_rst_n = 1'b0;
    logic        adc_rst_n = 1'b0;
    logic [15:0] smp_data = '0;
    logic        smp_valid = 1'b0;
    wire         adc_rst_sync_n;
    wire         front_rst_n;
    wire         capture_valid;
    wire  [15:0] capture_data;
    wire         smp_strobe;
    wire  [15:0] smp_word;
    wire         smp_gap;
    wire         adc_in_reset;

    reset_sync u_adc_reset (
        .clk      (adc_clk),
        .rst_in_n (adc_rst_n),
        .test_mode(1'b0),
        .rst_n    (adc_rst_sync_n)
    );

    reset_sync u_front_reset (
        .clk      (core_clk),
        .rst_in_n (core_rst_n),
        .test_mode(1'b0),
        .rst_n    (front_rst_n)
    );

    smp_capture u_capture (
        .clk          (adc_clk),
        .rst_n        (adc_rst_sync_n),
        .smp_data     (smp_data),
        .smp_valid    (smp_valid),
        .capture_valid(capture_valid),
        .capture_data (capture_data)
    );

    smp_fifo u_fifo (
        .adc_clk      (adc_clk),
        .adc_rst_n    (adc_rst_sync_n),
        .capture_valid(capture_valid),
        .capture_data (capture_data),
        .clk          (core_clk),
        .rst_n        (front_rst_n),
        .scan_en      (1'b0),
        .smp_strobe   (smp_strobe),
        .smp_word     (smp_word),
        .smp_gap      (smp_gap),
        .adc_in_reset (adc_in_reset)
    );

    // Sample source, one sample on every ADC edge. Sample p carries p in its low 16 bits and is
    // taken at ADC edge number sample_edge[p], at sample_time[p].
    int     adc_edges = 0;
    int     present = 0;
    longint sample_time [$];
    int     sample_edge [$];

    always @(posedge adc_clk) begin
        adc_edges = adc_edges + 1;
        sample_time.push_back($time);
        sample_edge.push_back(adc_edges);
        #1000;
        present = present + 1;
        smp_data = present[15:0];
        smp_valid = 1'b1;
    end

    // Reset pulses
    longint core_assert_time = -1;
    longint adc_assert_time = -1;
    longint last_assert_time = -1;
    int     core_release_edge = 0;
    int     adc_release_edge = 0;
    bit     adc_released_last = 1'b0;
    bit     awaiting_first = 1'b0;

    task automatic core_pulse(input longint width);
        if (width < min_core)
            width = min_core;
        core_rst_n = 1'b0;
        core_assert_time = $time;
        last_assert_time = $time;
        #(width);
        core_rst_n = 1'b1;
        core_release_edge = adc_edges;
        adc_released_last = 1'b0;
        awaiting_first = 1'b1;
    endtask

    task automatic adc_pulse(input longint width);
        adc_rst_n = 1'b0;
        adc_assert_time = $time;
        last_assert_time = $time;
        #(width);
        adc_rst_n = 1'b1;
        adc_release_edge = adc_edges;
        adc_released_last = 1'b1;
        awaiting_first = 1'b1;
    endtask

    // Gaps as the core counts them
    int gaps = 0;
    bit adc_reset_counted = 1'b1;

    always @(negedge core_clk) begin
        if (!front_rst_n) begin
            gaps = 0;
            adc_reset_counted = 1'b1;
        end else begin
            if ((smp_strobe && smp_gap) || (adc_in_reset && !adc_reset_counted))
                gaps = gaps + 1;
            adc_reset_counted = adc_in_reset;
        end
    end

    // Checks on every word read
    int     errors = 0;
    int     words = 0;
    int     gap_words = 0;
    int     previous_index = -1;
    longint previous_time = 0;
    longint last_word_time = 0;
    int     latest_after_adc = 0;
    int     latest_after_core = 0;
    int     trial_kind = 0;
    string  trial_text;

    // The core sees an ADC reset through a synchronizer, so words read up to 60 ns after
    // adc_rst_n falls may still be older samples. A word after such a late one may then
    // skip ahead without a gap bit, which we allow for 80 ns.
    always @(negedge core_clk) begin
        if (front_rst_n && smp_strobe) begin
            logic [15:0] behind;
            int          index;
            bit          reset_between;

            behind = present[15:0] - smp_word;
            index = present - int'(behind);
            reset_between = (core_assert_time >= previous_time) || (adc_assert_time > previous_time - 80000);
            words++;
            if (smp_gap)
                gap_words++;

            if (smp_gap && (previous_index < 0 || index == previous_index + 1 ||
                            (sample_time[index] > last_assert_time && sample_time[previous_index] <= last_assert_time))) begin
                errors++;
                $display("%0t FAIL gap bit on word %0d after %0d (trial %s)", $time, index, previous_index,
                         trial_text);
            end

            if (core_assert_time >= 0 && core_assert_time < $time && sample_time[index] <= core_assert_time) begin
                errors++;
                $display("%0t FAIL word %0d sampled at %0t before the core reset at %0t (trial %s)", $time, index,
                         sample_time[index], core_assert_time, trial_text);
            end

            if (adc_assert_time >= 0 && adc_assert_time < $time - 60000 && sample_time[index] <= adc_assert_time) begin
                errors++;
                $display("%0t FAIL word %0d sampled at %0t before the ADC reset at %0t (trial %s)", $time, index,
                         sample_time[index], adc_assert_time, trial_text);
            end

            if (!reset_between && previous_index >= 0 && index != previous_index + 1 && !smp_gap) begin
                errors++;
                $display("%0t FAIL word %0d follows %0d without a reset (trial %s)", $time, index, previous_index,
                         trial_text);
            end

            if (reset_between && previous_index >= 0 && index <= previous_index) begin
                errors++;
                $display("%0t FAIL word %0d repeats or goes back from %0d (trial %s)", $time, index, previous_index,
                         trial_text);
            end

            // First word after the last release, counted in ADC edges from it
            if (awaiting_first && sample_time[index] > last_assert_time) begin
                int offset;

                if (adc_released_last) begin
                    offset = sample_edge[index] - adc_release_edge;
                    if (offset > latest_after_adc)
                        latest_after_adc = offset;
                    if (trial_kind == 4 && offset > 12 && adc_half == NOMINAL_ADC_HALF) begin
                        errors++;
                        $display("%0t FAIL first word after the ADC reset from edge %0d after the release (trial %s)",
                                 $time, offset, trial_text);
                    end
                end else begin
                    offset = sample_edge[index] - core_release_edge;
                    if (offset > latest_after_core)
                        latest_after_core = offset;
                end
                awaiting_first = 1'b0;
            end

            previous_index = index;
            previous_time = $time;
            last_word_time = $time;
        end
    end

    // Random widths and gaps in ps
    function automatic longint pick(input longint low, input longint high);
        return low + longint'($urandom_range(0, 32'(high - low)));
    endfunction

    function automatic longint any_width(input longint top);
        if ($urandom_range(0, 1) == 0)
            return pick(300, 20000);
        return pick(300, top);
    endfunction

    // Trials
    initial begin
        int trial;
        int gaps_before;

        // Power-up
        #302000;
        adc_rst_n = 1'b1;
        #100000;
        core_rst_n = 1'b1;
        #3000000;
        if (words == 0) begin
            errors++;
            $display("FAIL no word after power-up");
        end

        for (trial = 0; trial < trials; trial++) begin
            #(pick(0, 48900));
            trial_kind = $urandom_range(1, 8);
            awaiting_first = 1'b1;
            gaps_before = gaps;

            case (trial_kind)
                // Long core reset, then a short one
                1: begin
                    longint first, gap, second;

                    first = pick(100000, 400000);
                    gap = pick(60000, 135000);
                    second = pick(3500, 56000);
                    trial_text = $sformatf("%0d core %0d gap %0d core %0d", trial, first, gap, second);
                    core_pulse(first);
                    #(gap);
                    core_pulse(second);
                end

                // Long ADC reset, then a short core reset
                2: begin
                    longint first, gap, second;

                    first = pick(100000, 400000);
                    gap = pick(60000, 135000);
                    second = pick(3500, 56000);
                    trial_text = $sformatf("%0d adc %0d gap %0d core %0d", trial, first, gap, second);
                    adc_pulse(first);
                    #(gap);
                    core_pulse(second);
                end

                // Core reset alone
                3: begin
                    longint width;

                    width = any_width(400000);
                    trial_text = $sformatf("%0d core %0d", trial, width);
                    core_pulse(width);
                end

                // ADC reset alone
                4: begin
                    longint width;

                    width = any_width(400000);
                    trial_text = $sformatf("%0d adc %0d", trial, width);
                    adc_pulse(width);
                end

                // Both resets overlapping, in either order
                5: begin
                    longint core_width, adc_width, delay;

                    core_width = any_width(300000);
                    adc_width = any_width(300000);
                    delay = pick(0, 200000);
                    if ($urandom_range(0, 1) == 1) begin
                        trial_text = $sformatf("%0d core %0d then adc after %0d width %0d", trial, core_width,
                                               delay, adc_width);
                        fork
                            core_pulse(core_width);
                            begin
                                #(delay);
                                adc_pulse(adc_width);
                            end
                        join
                    end else begin
                        trial_text = $sformatf("%0d adc %0d then core after %0d width %0d", trial, adc_width,
                                               delay, core_width);
                        fork
                            adc_pulse(adc_width);
                            begin
                                #(delay);
                                core_pulse(core_width);
                            end
                        join
                    end
                end

                // Burst of two to four pulses of either domain
                6: begin
                    int pulses;

                    pulses = $urandom_range(2, 4);
                    trial_text = $sformatf("%0d burst", trial);
                    repeat (pulses) begin
                        longint width, gap;

                        width = any_width(300000);
                        gap = pick(0, 400000);
                        if ($urandom_range(0, 1) == 1) begin
                            trial_text = {trial_text, $sformatf(" core %0d gap %0d", width, gap)};
                            core_pulse(width);
                        end else begin
                            trial_text = {trial_text, $sformatf(" adc %0d gap %0d", width, gap)};
                            adc_pulse(width);
                        end
                        #(gap);
                    end
                end

                // Long core reset, then up to two short ones
                7: begin
                    longint first, gap, second, second_gap, third;

                    first = pick(100000, 400000);
                    gap = pick(0, 400000);
                    second = pick(300, 100000);
                    second_gap = pick(0, 300000);
                    third = pick(300, 100000);
                    trial_text = $sformatf("%0d core %0d gap %0d core %0d gap %0d core %0d", trial, first, gap,
                                           second, second_gap, third);
                    core_pulse(first);
                    #(gap);
                    core_pulse(second);
                    #(second_gap);
                    core_pulse(third);
                end

                // ADC reset, then a short core reset after any gap
                default: begin
                    longint first, gap, second;

                    first = any_width(400000);
                    gap = pick(0, 400000);
                    second = pick(300, 100000);
                    trial_text = $sformatf("%0d adc %0d gap %0d core %0d", trial, first, gap, second);
                    adc_pulse(first);
                    #(gap);
                    core_pulse(second);
                end
            endcase

            // Flow resumes
            #4000000;
            if ($time - last_word_time > 200000) begin
                errors++;
                $display("%0t FAIL no word for %0t ps at the end of trial %s", $time, $time - last_word_time,
                         trial_text);
            end

            // The edge limit and the single gap of an ADC reset hold at the nominal ADC clock only.
            if (trial_kind == 4 && gaps != gaps_before + 1 && adc_half == NOMINAL_ADC_HALF) begin
                errors++;
                $display("%0t FAIL ADC pulse counted as %0d gaps (trial %s)", $time, gaps - gaps_before,
                         trial_text);
            end

            if (errors > 20)
                break;
        end

        $display("seed %0d: %0d trials, %0d words, %0d gap words, %0d errors, first word at ADC edge %0d at the latest after an ADC release and %0d after a core release",
                 seed, trial, words, gap_words, errors, latest_after_adc, latest_after_core);
        $finish;
    end

endmodule
