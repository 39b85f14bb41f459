// Encoder partition testbench
`timescale 1ns/1ps

module dsr_encoder_tb;

    // Interface figures
    localparam int Credits = 2;
    localparam int CoreResetMin = 64;
    localparam int WordBits = 128;

    // Bench settings
    localparam int MaxJobs = 256;
    localparam int MaxBeats = 8192;
    localparam int MaxWords = 16384;
    localparam int StallLimit = 20000;
    localparam int DrainCycles = 200;
    localparam int ResetSpread = 8;
    localparam int JobGapMax = 24;

    // Ports
    logic core_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic enc_job_valid = 1'b0;
    logic [63:0] enc_job_data = '0;
    logic enc_tb_valid = 1'b0;
    logic [127:0] enc_tb_data = '0;
    logic enc_tb_last = 1'b0;
    wire enc_job_free;
    wire enc_job_busy;
    wire enc_cw_valid;
    wire [127:0] enc_cw_data;
    wire [7:0] enc_cw_addr;
    wire [1:0] enc_cw_lane;
    wire enc_cw_last;
    wire [7:0] scan_out;

    dsr_encoder dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out),
        .enc_job_valid (enc_job_valid),
        .enc_job_data  (enc_job_data),
        .enc_job_free  (enc_job_free),
        .enc_job_busy  (enc_job_busy),
        .enc_tb_valid  (enc_tb_valid),
        .enc_tb_data   (enc_tb_data),
        .enc_tb_last   (enc_tb_last),
        .enc_cw_valid  (enc_cw_valid),
        .enc_cw_data   (enc_cw_data),
        .enc_cw_addr   (enc_cw_addr),
        .enc_cw_lane   (enc_cw_lane),
        .enc_cw_last   (enc_cw_last)
    );

    // Run settings
    string test_name = "basic";
    string case_name = "";
    string case_dir = "";
    int unsigned seed = 1;
    int gap_percent = 0;
    int resets_planned = 0;
    int junk = 1;
    longint max_cycles = 400000;
    real core_period = 0.889;

    // Core clock from the period plusarg
    initial begin : core_clock
        real high_time;
        real low_time;
        real period;
        period = 0.889;
        void'($value$plusargs("period_ns=%f", period));
        high_time = $floor(period * 500.0) / 1000.0;
        low_time = period - high_time;
        forever begin
            #(low_time) core_clk = 1'b1;
            #(high_time) core_clk = 1'b0;
        end
    end

    // Reset level at the last two rising edges
    longint cyc = 0;
    logic reset_at_edge = 1'b0;
    logic reset_at_previous_edge = 1'b0;

    always @(posedge core_clk) begin
        cyc <= cyc + 1;
        reset_at_edge <= !core_rst_n;
        reset_at_previous_edge <= reset_at_edge;
    end

    // Errors
    int errors = 0;
    int error_prints = 0;

    function automatic void report_error(string text);
        errors++;
        if (error_prints < 40) begin
            $display("ERROR cycle %0d (%0.3f ns): %s", cyc, $realtime, text);
            if (errors == 1)
                $display("BENCH FAIL");
            $error("%s", text);
            error_prints++;
        end else if (error_prints == 40) begin
            $display("ERROR further errors are counted but not printed");
            error_prints++;
        end
    endfunction

    task automatic abort_run(string text);
        report_error(text);
        $display("errors: %0d", errors);
        $display("BENCH FAIL");
        $finish;
    endtask

    // Case tables
    logic [63:0] jobs [MaxJobs];
    logic [128:0] beats [MaxBeats];
    logic [138:0] words [MaxWords];
    logic [31:0] counts [3];
    int job_count;
    int beat_count;
    int word_count;
    int job_first_beat [MaxJobs];
    int job_beats [MaxJobs];
    int job_first_word [MaxJobs];
    int job_words [MaxJobs];

    function automatic int job_lane(int j);
        return int'(jobs[j][1:0]);
    endfunction

    function automatic int job_z(int j);
        return int'(jobs[j][14:6]);
    endfunction

    function automatic bit job_tb_first(int j);
        return jobs[j][32];
    endfunction

    function automatic int job_payload(int j);
        return int'(jobs[j][46:33]);
    endfunction

    function automatic int job_columns(int j);
        return int'(jobs[j][53:47]);
    endfunction

    task automatic load_case();
        int beat;
        int word;
        $readmemh({case_dir, "/counts.hex"}, counts);
        job_count = int'(counts[0]);
        beat_count = int'(counts[1]);
        word_count = int'(counts[2]);
        if (job_count < 1 || job_count > MaxJobs || beat_count > MaxBeats || word_count > MaxWords)
            abort_run($sformatf("case %s: counts %0d %0d %0d out of range", case_dir, job_count, beat_count, word_count));
        $readmemh({case_dir, "/jobs.hex"}, jobs, 0, job_count - 1);
        $readmemh({case_dir, "/beats.hex"}, beats, 0, beat_count - 1);
        $readmemh({case_dir, "/words.hex"}, words, 0, word_count - 1);

        // Split beats and words by job
        beat = 0;
        word = 0;
        for (int j = 0; j < job_count; j++) begin
            job_first_beat[j] = beat;
            while (beat < beat_count && !beats[beat][128])
                beat++;
            beat++;
            job_beats[j] = beat - job_first_beat[j];
            if (beat > beat_count || job_beats[j] != (job_payload(j) + WordBits - 1) / WordBits)
                abort_run($sformatf("case %s: job %0d has %0d beats for %0d payload bits", case_dir, j,
                    job_beats[j], job_payload(j)));
            job_first_word[j] = word;
            job_words[j] = (job_columns(j) * job_z(j) + WordBits - 1) / WordBits;
            word += job_words[j];
            if (word > word_count || !words[word - 1][136] || int'(words[word - 1][138:137]) != job_lane(j))
                abort_run($sformatf("case %s: words of job %0d do not end where its columns do", case_dir, j));
        end
        if (beat != beat_count || word != word_count)
            abort_run($sformatf("case %s: %0d beats and %0d words left over", case_dir, beat_count - beat,
                word_count - word));
        $display("case %s: %0d jobs, %0d beats, %0d words", case_dir, job_count, beat_count, word_count);
    endtask

    // Sender and checker state
    int next_job = 0;
    int current_job = -1;
    int current_beat = 0;
    int credits = 0;
    int job_delay = 0;
    int pending [$];
    int word_index = 0;
    bit carrier_open [4];
    bit busy_seen [MaxJobs];
    int jobs_sent = 0;
    int jobs_skipped = 0;
    int jobs_done = 0;
    int words_checked = 0;
    int words_since_reset = 0;
    int frees_seen = 0;
    longint busy_cycles = 0;
    longint last_progress = 0;
    int resets_done = 0;
    int reset_left = 0;
    bit reset_seen = 0;

    function automatic bit draw_gap();
        return gap_percent > 0 && ($urandom % 100) < gap_percent;
    endfunction

    function automatic logic [127:0] random_beat();
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    // Check outputs after the last rising edge
    task automatic observe();
        logic [138:0] expected;
        logic [138:0] actual;
        int job;
        bit in_reset;

        if (reset_at_edge)
            reset_seen = 1;
        in_reset = reset_at_edge || reset_at_previous_edge;

        // One-bit outputs are 0 in reset and after the first edge out of it
        if (in_reset) begin
            if (enc_job_free !== 1'b0 || enc_job_busy !== 1'b0 || enc_cw_valid !== 1'b0 || enc_cw_last !== 1'b0)
                report_error($sformatf("one-bit outputs in reset: free %b busy %b cw_valid %b cw_last %b",
                    enc_job_free, enc_job_busy, enc_cw_valid, enc_cw_last));
            return;
        end
        if (!reset_seen)
            return;
        if ($isunknown({enc_job_free, enc_job_busy, enc_cw_valid, enc_cw_last}))
            report_error($sformatf("unknown one-bit output: free %b busy %b cw_valid %b cw_last %b",
                enc_job_free, enc_job_busy, enc_cw_valid, enc_cw_last));

        // Credits
        if (enc_job_free === 1'b1) begin
            frees_seen++;
            credits++;
            last_progress = cyc;
            if (credits > Credits)
                report_error($sformatf("enc_job_free returns credit %0d of %0d", credits, Credits));
        end

        if (enc_job_busy === 1'b1) begin
            busy_cycles++;
            foreach (pending[i])
                busy_seen[pending[i]] = 1;
        end

        // Coded words in job order
        if (enc_cw_valid === 1'b1) begin
            last_progress = cyc;
            if (pending.size() == 0) begin
                report_error($sformatf("coded word with no job outstanding: lane %0d addr %0d last %b",
                    enc_cw_lane, enc_cw_addr, enc_cw_last));
            end else begin
                job = pending[0];
                expected = words[job_first_word[job] + word_index];
                actual = {enc_cw_lane, enc_cw_last, enc_cw_addr, enc_cw_data};
                if (actual !== expected)
                    report_error($sformatf("job %0d word %0d of %0d: got lane %0d last %b addr %0d data %032h, expected lane %0d last %b addr %0d data %032h",
                        job, word_index, job_words[job], actual[138:137], actual[136], actual[135:128],
                        actual[127:0], expected[138:137], expected[136], expected[135:128], expected[127:0]));
                word_index++;
                words_checked++;
                words_since_reset++;
                if (word_index == job_words[job]) begin
                    if (!busy_seen[job])
                        report_error($sformatf("job %0d: enc_job_busy never high before its last word", job));
                    void'(pending.pop_front());
                    word_index = 0;
                    jobs_done++;
                    if (jobs_done % 10 == 0)
                        $display("cycle %0d: %0d jobs done, %0d words checked, %0d errors", cyc, jobs_done,
                            words_checked, errors);
                end
            end
        end
    endtask

    // Start a core reset when the run's next trigger is met
    function automatic bit reset_due();
        if (resets_done >= resets_planned || reset_left > 0)
            return 0;
        case (resets_done % 3)
            // in the middle of a code block's output
            0: return pending.size() > 0 && word_index >= 4 && word_index < job_words[pending[0]] - 1;
            // in the middle of a segment's payload
            1: return current_job >= 0 && current_beat >= 2 && words_since_reset > 0;
            // with two code blocks in the encoder
            default: return pending.size() > 1 && word_index >= 1 && words_since_reset > 0;
        endcase
    endfunction

    task automatic enter_reset();
        reset_left = CoreResetMin + int'($urandom % ResetSpread);
        resets_done++;
        $display("cycle %0d: core_rst_n asserted for %0d cycles (reset %0d), %0d jobs outstanding, word %0d of the head job",
            cyc, reset_left, resets_done, pending.size(), word_index);
        core_rst_n = 1'b0;
    endtask

    task automatic leave_reset();
        core_rst_n = 1'b1;
        credits = Credits;
        pending.delete();
        word_index = 0;
        current_job = -1;
        job_delay = 0;
        words_since_reset = 0;
        foreach (carrier_open[c])
            carrier_open[c] = 0;
        last_progress = cyc;
        $display("cycle %0d: core_rst_n released, next job %0d", cyc, next_job);
    endtask

    // Drive the inputs for the next rising edge
    task automatic drive();
        bit last_sent;
        int beat;
        int valid_bits;
        logic [128:0] entry;
        logic [127:0] mask;

        enc_job_valid = 1'b0;
        enc_tb_valid = 1'b0;
        if (junk != 0) begin
            enc_job_data = {$urandom, $urandom};
            enc_tb_data = random_beat();
            enc_tb_last = $urandom % 2;
        end else begin
            enc_job_data = '0;
            enc_tb_data = '0;
            enc_tb_last = 1'b0;
        end

        // Hold or release the core reset
        if (reset_left > 0) begin
            reset_left--;
            if (reset_left == 0)
                leave_reset();
            else
                return;
        end else if (reset_due()) begin
            enter_reset();
            return;
        end

        // Payload beat, the first one always in the cycle after its job
        last_sent = 0;
        if (current_job >= 0 && (current_beat == 0 || !draw_gap())) begin
            beat = job_first_beat[current_job] + current_beat;
            entry = beats[beat];
            enc_tb_valid = 1'b1;
            enc_tb_last = entry[128];
            enc_tb_data = entry[127:0];

            // Fill the last beat after the payload with junk
            valid_bits = job_payload(current_job) - WordBits * current_beat;
            if (entry[128] && junk != 0 && valid_bits < WordBits) begin
                mask = (128'd1 << valid_bits) - 128'd1;
                enc_tb_data = (entry[127:0] & mask) | (random_beat() & ~mask);
            end
            current_beat++;
            last_progress = cyc;
            if (entry[128]) begin
                current_job = -1;
                last_sent = 1;
            end
        end

        // Next job, also in the cycle of the previous segment's last beat
        if (job_delay > 0)
            job_delay--;
        if (current_job < 0 && credits > 0 && job_delay == 0) begin
            while (next_job < job_count && !carrier_open[job_lane(next_job)] && !job_tb_first(next_job)) begin
                $display("cycle %0d: job %0d skipped, its transport block started before the reset", cyc, next_job);
                jobs_skipped++;
                next_job++;
            end
            if (next_job < job_count) begin
                enc_job_valid = 1'b1;
                enc_job_data = jobs[next_job];
                carrier_open[job_lane(next_job)] = 1;
                busy_seen[next_job] = 0;
                pending.push_back(next_job);
                credits--;
                jobs_sent++;
                current_job = next_job;
                current_beat = 0;
                next_job++;
                last_progress = cyc;
                if (draw_gap())
                    job_delay = 1 + int'($urandom % JobGapMax);
            end
        end
    endtask

    // Scenario
    initial begin : scenario
        int drained;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", core_period));
        void'($urandom(seed));

        case (test_name)
            "workload", "basic", "crc_edges", "ptrs_dmrs", "lbrm", "small_alloc", "edges": case_name = test_name;
            "misc": begin
                case_name = "misc";
                gap_percent = 20;
            end
            "gaps": begin
                case_name = "workload";
                gap_percent = 30;
            end
            "reset": begin
                case_name = "lbrm";
                gap_percent = 10;
                resets_planned = 3;
            end
            "reset_edges": begin
                case_name = "edges";
                resets_planned = 2;
            end
            default: begin
                $display("ERROR unknown test %s", test_name);
                $display("BENCH FAIL");
                $finish;
            end
        endcase
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("gaps=%d", gap_percent));
        void'($value$plusargs("resets=%d", resets_planned));
        void'($value$plusargs("junk=%d", junk));
        void'($value$plusargs("max_cycles=%d", max_cycles));
        case_dir = {"tests/encoder_cases/", case_name};
        void'($value$plusargs("case_dir=%s", case_dir));
        $display("test %s, case %s, seed %0d, core period %0.3f ns, gaps %0d%%, resets %0d, junk %0d",
            test_name, case_name, seed, core_period, gap_percent, resets_planned, junk);
        load_case();

        // Hold the reset for the specification's minimum from the first edge
        core_rst_n = 1'b0;
        reset_left = CoreResetMin;
        $display("cycle 0: core_rst_n asserted for %0d cycles", reset_left);

        // Run until every job is sent and answered
        forever begin
            @(negedge core_clk);
            observe();
            if (reset_left == 0 && next_job >= job_count && current_job < 0 && pending.size() == 0)
                break;
            drive();
            if (cyc - last_progress > StallLimit)
                abort_run($sformatf("no progress for %0d cycles: %0d jobs outstanding, word %0d, credits %0d",
                    StallLimit, pending.size(), word_index, credits));
            if (cyc > max_cycles)
                abort_run($sformatf("watchdog: run longer than %0d cycles", max_cycles));
        end

        // Let the encoder drain and return every credit
        enc_job_valid = 1'b0;
        enc_tb_valid = 1'b0;
        for (drained = 0; drained < DrainCycles; drained++) begin
            @(negedge core_clk);
            observe();
            if (junk != 0) begin
                enc_job_data = {$urandom, $urandom};
                enc_tb_data = random_beat();
                enc_tb_last = $urandom % 2;
            end
        end
        if (credits != Credits)
            report_error($sformatf("%0d of %0d credits returned at the end", credits, Credits));
        if (enc_job_busy !== 1'b0)
            report_error("enc_job_busy still high after the last word");
        if (resets_done != resets_planned)
            report_error($sformatf("%0d of %0d core resets reached", resets_done, resets_planned));
        if (words_since_reset == 0)
            report_error("no word checked after the last reset");

        $display("%0d jobs sent, %0d skipped after resets, %0d done, %0d words checked, %0d credits returned",
            jobs_sent, jobs_skipped, jobs_done, words_checked, frees_seen);
        if (busy_cycles > 0)
            $display("%0d cycles busy, %0.2f coded bits a busy cycle", busy_cycles,
                real'(words_checked) * WordBits / real'(busy_cycles));
        $display("errors: %0d", errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
