// Secunda-DSR top-level testbench
`timescale 1ns/1ps

module dsr_top_tb;

    // Interface figures
    localparam int Lanes = 4;
    localparam int AnswerCycle = 10;
    localparam int StrobeSpacing = 16;
    localparam int WindowRes = 4096;
    localparam int CoreResetMin = 64;
    localparam int RingResetMin = 4;
    localparam int SymbolsPerSlot = 14;
    localparam logic [31:0] IdValue = 32'h4453_5201;

    // Bench settings
    // A counter snapshot and the core's copy of CONTROL lag by up to 64 ring cycles, so exact reads wait 66.
    localparam int RingSettle = 66;
    // Outputs are judged 0 from the second cycle after a reset pin falls.
    localparam int ResetSettle = 2;
    localparam int ResetEnd = 2;
    localparam int AnswerTimeout = 40;
    localparam int StallLimit = 200000;
    localparam int WindowSlack = 16;
    // Coded bits over encoding cycles, the specification's goal (section Rates)
    localparam real EncoderGoalBits = 36.0;
    localparam real RingPeriod = 5.0;
    localparam real RingPhase = 1.7071;
    localparam logic [1:0] Sector = 2'd2;

    // Register addresses
    localparam logic [7:0] RegId = 8'h00;
    localparam logic [7:0] RegControl = 8'h01;
    localparam logic [7:0] RegMiss = 8'h02;
    localparam logic [7:0] RegOverrun = 8'h03;
    localparam logic [7:0] RegDrop = 8'h04;
    localparam logic [7:0] RegEncBits = 8'h05;
    localparam logic [7:0] RegEncCycles = 8'h06;

    // Strobe kinds and flags
    localparam int KindNone = 0;
    localparam int KindHit = 1;
    localparam int KindMiss = 2;
    localparam int KindIgnored = 3;
    localparam int FlagWaitData = 1;
    localparam int FlagPeriodic = 2;
    localparam int FlagExact = 4;
    localparam int FlagReleaseHold = 8;
    localparam int FlagOverrun = 16;
    localparam int FlagInReset = 32;
    localparam int FlagBurst = 64;

    // Ports
    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic [127:0] s_axis_tdata = '0;
    logic s_axis_tvalid = 1'b0;
    logic s_axis_tlast = 1'b0;
    logic [15:0] s_axis_tkeep = '0;
    wire s_axis_tready;
    wire [3:0] s_axis_carrier_ready;
    wire [3:0] s_axis_weight_ready;
    logic [3:0] echo_strobe = '0;
    logic [31:0] echo_slot = '0;
    logic [15:0] echo_symbol = '0;
    wire [255:0] ref_data;
    wire [3:0] ref_valid;
    wire [3:0] ref_first;
    wire [3:0] ref_last;
    wire [3:0] ref_miss;
    logic [7:0] ring_in_data = '0;
    logic ring_in_frame = 1'b0;
    wire [7:0] ring_out_data;
    wire ring_out_frame;
    wire [47:0] scan_out;

    dsr_top dut (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .ring_clk             (ring_clk),
        .ring_rst_n           (ring_rst_n),
        .scan_en              (1'b0),
        .test_mode            (1'b0),
        .scan_in              (48'd0),
        .scan_out             (scan_out),
        .sector_id            (Sector),
        .s_axis_tdata         (s_axis_tdata),
        .s_axis_tvalid        (s_axis_tvalid),
        .s_axis_tready        (s_axis_tready),
        .s_axis_tlast         (s_axis_tlast),
        .s_axis_tkeep         (s_axis_tkeep),
        .s_axis_carrier_ready (s_axis_carrier_ready),
        .s_axis_weight_ready  (s_axis_weight_ready),
        .echo_strobe          (echo_strobe),
        .echo_slot            (echo_slot),
        .echo_symbol          (echo_symbol),
        .ref_data             (ref_data),
        .ref_valid            (ref_valid),
        .ref_first            (ref_first),
        .ref_last             (ref_last),
        .ref_miss             (ref_miss),
        .ring_in_data         (ring_in_data),
        .ring_in_frame        (ring_in_frame),
        .ring_out_data        (ring_out_data),
        .ring_out_frame       (ring_out_frame)
    );

    // Run settings
    string test_name = "basic";
    string case_name = "";
    string case_dir = "";
    bit ring_released;
    int unsigned seed = 1;
    int gap_percent = 0;
    int shuffle = 0;
    int symbol_period = 0;
    // Strobe a symbol only this long after its last code block is taken, because the interface gives no write latency
    int margin_encode = 3000;
    int margin_fixed = 1000;
    int re_cycles = 2;
    longint max_cycles = 1500000;
    int reset_steps = 400;
    int ring_steps = 70;
    int show_symbols = 1;
    int align = 0;
    bit quiet = 0;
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

    // Ring clock at a phase unrelated to the core clock
    initial begin : ring_clock
        #(RingPhase);
        forever begin
            ring_clk = 1'b1;
            #(RingPeriod / 2.0);
            ring_clk = 1'b0;
            #(RingPeriod / 2.0);
        end
    end

    // Cycle counts
    longint cyc = 0;
    longint ring_cyc = 0;

    always @(posedge core_clk) cyc <= cyc + 1;
    always @(posedge ring_clk) ring_cyc <= ring_cyc + 1;

    // Random numbers independent of the simulator's own
    int unsigned random_state = 32'h2545_f491;

    function automatic int unsigned random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        if (high <= low)
            return low;
        return low + int'(random_word() % int'(high - low + 1));
    endfunction

    // Errors
    int errors = 0;
    int error_prints = 0;
    bit running = 0;

    function automatic void report_error(string text);
        errors++;
        if (error_prints < 60) begin
            $display("ERROR cycle %0d (%0.3f ns): %s", cyc, $realtime, text);
            error_prints++;
        end else if (error_prints == 60) begin
            $display("ERROR further errors are counted but not printed");
            error_prints++;
        end
    endfunction

    bit aborted = 0;

    task automatic abort_run(string text);
        if (aborted)
            return;
        aborted = 1;
        report_error(text);
        $display("errors: %0d", errors);
        $display("BENCH FAIL");
        $finish;
    endtask

    // Case tables
    logic [144:0] beats [$];
    logic [63:0] res [$];
    int msg_first [$];
    int msg_beats [$];
    int msg_type [$];
    int msg_carrier [$];
    int msg_slot [$];
    int msg_cb [$];
    int msg_lastseg [$];
    longint msg_words_min [$];
    longint msg_words_sent [$];
    int msg_record [$];
    longint msg_done [$];
    bit msg_started [$];
    int sym_slot [$];
    int sym_number [$];
    int sym_lane [$];
    int sym_res [$];
    int sym_base [$];
    int sym_record [$];
    int sym_offset [$];
    int sym_first_block [$];
    int sym_last_block [$];
    int sym_position [$];
    int sym_index [$];
    int record_carrier [$];
    int record_tag [$];
    int record_desc [$];
    int record_blocks [$];
    int record_res [$];
    int record_order [$];
    bit record_lost [$];
    int segment_of [int];
    int carrier_msgs [Lanes][$];
    int carrier_records [Lanes][$];
    int lane_syms [Lanes][$];
    int lane_prefix [Lanes][$];

    // Read one file of hex words into hex_words
    logic [144:0] hex_words [$];

    task automatic read_hex_file(string name, int width);
        int fd;
        int line_number;
        logic [144:0] word;
        string path;
        string line;
        path = {case_dir, "/", name};
        hex_words.delete();
        fd = $fopen(path, "r");
        if (fd == 0)
            abort_run($sformatf("cannot open %s", path));
        line_number = 0;
        while ($fgets(line, fd) != 0) begin
            int digits;
            line_number++;
            word = '0;
            digits = 0;
            for (int i = 0; i < line.len(); i++) begin
                int code;
                int nibble;
                code = int'(line[i]);
                nibble = -1;
                if (code >= 48 && code <= 57)
                    nibble = code - 48;
                else if (code >= 97 && code <= 102)
                    nibble = code - 87;
                else if (code >= 65 && code <= 70)
                    nibble = code - 55;
                else if (code != 10 && code != 13 && code != 32)
                    abort_run($sformatf("%s line %0d cannot be read", path, line_number));
                if (nibble >= 0) begin
                    word = {word[140:0], nibble[3:0]};
                    digits++;
                end
            end
            if (digits > 37 || (width < 145 && (word >> width) != 0))
                abort_run($sformatf("%s line %0d is wider than %0d bits", path, line_number, width));
            if (digits > 0)
                hex_words.push_back(word);
        end
        $fclose(fd);
    endtask

    // Load the case and derive its tables
    task automatic load_case();
        logic [63:0] counts [4];
        int record;
        int current_record [Lanes];
        int pointer [Lanes];
        int offset [Lanes];
        int last_record [Lanes];

        read_hex_file("counts.hex", 64);
        if (hex_words.size() != 4)
            abort_run($sformatf("counts.hex holds %0d values, not 4", hex_words.size()));
        for (int i = 0; i < 4; i++)
            counts[i] = hex_words[i][63:0];

        read_hex_file("stream.hex", 145);
        for (int i = 0; i < hex_words.size(); i++)
            beats.push_back(hex_words[i]);
        read_hex_file("res.hex", 64);
        for (int i = 0; i < hex_words.size(); i++)
            res.push_back(hex_words[i][63:0]);

        // Read the messages
        read_hex_file("messages.hex", 80);
        for (int i = 0; i < hex_words.size(); i++) begin
            msg_first.push_back(int'(hex_words[i][31:0]));
            msg_beats.push_back(int'(hex_words[i][47:32]));
            msg_type.push_back(int'(hex_words[i][51:48]));
            msg_carrier.push_back(int'(hex_words[i][53:52]));
            msg_slot.push_back(int'(hex_words[i][61:54]));
            msg_cb.push_back(int'(hex_words[i][68:62]));
            msg_lastseg.push_back(int'(hex_words[i][69]));
            msg_record.push_back(-1);
            msg_done.push_back(-1);
            msg_started.push_back(0);
        end

        // Read the coded words of each segment
        read_hex_file("words.hex", 64);
        if (hex_words.size() != msg_first.size())
            abort_run($sformatf("words.hex holds %0d lines for %0d messages", hex_words.size(), msg_first.size()));
        for (int i = 0; i < hex_words.size(); i++) begin
            msg_words_min.push_back(longint'(hex_words[i][31:0]));
            msg_words_sent.push_back(longint'(hex_words[i][63:32]));
            if ((msg_type[i] == 1) != (hex_words[i][31:0] != 0) || hex_words[i][31:0] > hex_words[i][63:32])
                abort_run($sformatf("words.hex line %0d does not fit message %0d", i + 1, i));
        end

        // Read the symbols
        read_hex_file("symbols.hex", 58);
        for (int i = 0; i < hex_words.size(); i++) begin
            sym_slot.push_back(int'(hex_words[i][7:0]));
            sym_number.push_back(int'(hex_words[i][11:8]));
            sym_lane.push_back(int'(hex_words[i][13:12]));
            sym_res.push_back(int'(hex_words[i][25:14]));
            sym_base.push_back(int'(hex_words[i][57:26]));
        end

        if (beats.size() != int'(counts[0]) || msg_first.size() != int'(counts[1])
            || sym_slot.size() != int'(counts[2]) || res.size() != int'(counts[3]))
            abort_run($sformatf("counts.hex gives %0d/%0d/%0d/%0d, files hold %0d/%0d/%0d/%0d",
                int'(counts[0]), int'(counts[1]), int'(counts[2]), int'(counts[3]),
                beats.size(), msg_first.size(), sym_slot.size(), res.size()));

        // Check message framing
        foreach (msg_first[m]) begin
            if (msg_beats[m] < 1 || msg_first[m] + msg_beats[m] > beats.size())
                abort_run($sformatf("message %0d lies outside stream.hex", m));
            for (int b = 0; b < msg_beats[m]; b++)
                if (beats[msg_first[m] + b][144] != (b == msg_beats[m] - 1))
                    abort_run($sformatf("message %0d beat %0d has the wrong tlast", m, b));
            if (int'(beats[msg_first[m]][3:0]) != msg_type[m] || int'(beats[msg_first[m]][5:4]) != msg_carrier[m])
                abort_run($sformatf("message %0d header disagrees with messages.hex", m));
        end

        // Build slot records from the descriptors
        for (int c = 0; c < Lanes; c++) begin
            current_record[c] = -1;
            pointer[c] = 0;
            offset[c] = 0;
            last_record[c] = -1;
        end
        foreach (msg_first[m]) begin
            int c;
            c = msg_carrier[m];
            carrier_msgs[c].push_back(m);
            if (msg_type[m] == 2) begin
                record = record_carrier.size();
                record_carrier.push_back(c);
                record_tag.push_back(msg_slot[m]);
                record_desc.push_back(m);
                record_blocks.push_back(0);
                record_res.push_back(0);
                record_order.push_back(carrier_records[c].size());
                record_lost.push_back(0);
                carrier_records[c].push_back(record);
                current_record[c] = record;
                msg_record[m] = record;
            end else if ((msg_type[m] == 1 || msg_type[m] == 3) && current_record[c] >= 0
                         && record_tag[current_record[c]] == msg_slot[m]) begin
                msg_record[m] = current_record[c];
                if (msg_type[m] == 1) begin
                    segment_of[current_record[c] * 128 + msg_cb[m]] = m;
                    if (msg_cb[m] + 1 > record_blocks[current_record[c]])
                        record_blocks[current_record[c]] = msg_cb[m] + 1;
                end
            end
        end

        // Assign symbols to slot records, in order for each lane
        foreach (sym_slot[s]) begin
            int l;
            l = sym_lane[s];
            if (sym_base[s] + sym_res[s] > res.size())
                abort_run($sformatf("symbol %0d lies outside res.hex", s));
            while (pointer[l] < carrier_records[l].size()
                   && record_tag[carrier_records[l][pointer[l]]] != sym_slot[s])
                pointer[l]++;
            if (pointer[l] >= carrier_records[l].size())
                abort_run($sformatf("symbol %0d (lane %0d slot %0d) has no descriptor", s, l, sym_slot[s]));
            record = carrier_records[l][pointer[l]];
            if (record != last_record[l])
                offset[l] = 0;
            last_record[l] = record;
            sym_record.push_back(record);
            sym_offset.push_back(offset[l]);
            offset[l] += sym_res[s];
            record_res[record] += sym_res[s];
            sym_position.push_back(lane_syms[l].size());
            sym_index.push_back(record_order[record] * SymbolsPerSlot + sym_number[s]);
            lane_syms[l].push_back(s);
        end

        // Find the code blocks of each symbol's first and last RE
        foreach (sym_slot[s]) begin
            int record_of;
            record_of = sym_record[s];
            if (record_blocks[record_of] == 0)
                abort_run($sformatf("symbol %0d belongs to a slot without segments", s));
            sym_first_block.push_back(block_of(record_of, sym_offset[s]));
            sym_last_block.push_back(block_of(record_of, sym_offset[s] + (sym_res[s] > 0 ? sym_res[s] - 1 : 0)));
        end

        for (int l = 0; l < Lanes; l++) begin
            lane_prefix[l].push_back(0);
            for (int i = 0; i < lane_syms[l].size(); i++)
                lane_prefix[l].push_back(lane_prefix[l][i] + sym_res[lane_syms[l][i]]);
        end

        $display("case %s: %0d beats, %0d messages, %0d slots, %0d symbols, %0d REs",
            case_name, beats.size(), msg_first.size(), record_carrier.size(), sym_slot.size(), res.size());
        for (int l = 0; l < Lanes; l++)
            $display("  carrier %0d: %0d messages, %0d slots, %0d symbols, %0d REs",
                l, carrier_msgs[l].size(), carrier_records[l].size(), lane_syms[l].size(), lane_prefix[l][lane_prefix[l].size() - 1]);
    endtask

    // Code block that holds RE number offset of a slot, with E_r spread evenly as in TS 38.212 section 5.4.2.1
    function automatic int block_of(int record, int offset);
        int blocks;
        int quotient;
        int remainder;
        int short_blocks;
        blocks = record_blocks[record];
        quotient = record_res[record] / blocks;
        remainder = record_res[record] % blocks;
        short_blocks = blocks - remainder;
        if (quotient == 0)
            return blocks - 1;
        if (offset < short_blocks * quotient)
            return offset / quotient;
        return short_blocks + (offset - short_blocks * quotient) / (quotient + 1);
    endfunction

    // Reset state
    // Outputs in the first reset are judged from cycle 8, because gate runs start from random flops.
    bit core_in_reset = 1;
    longint core_assert_cycle = 6;
    longint core_release_cycle = -10;
    bit zero_error_seen = 0;
    bit ring_in_reset = 1;
    longint ring_assert_cycle = 6;
    longint ring_release_cycle = -10;

    // A reset ends at the second rising edge after its pin rises
    function automatic bit core_usable();
        return !core_in_reset && cyc >= core_release_cycle + ResetEnd;
    endfunction

    // Expected counters and the sensing state
    int exp_miss [Lanes];
    int exp_overrun [Lanes];
    longint exp_drop = 0;
    logic [3:0] ring_control = 4'hF;
    bit control_core [Lanes];
    longint control_uncertain_until [Lanes];

    // Times of the ref_miss answers since the last core reset, which bound a MISS_COUNT read
    realtime miss_times [Lanes][$];

    // Figures
    int latency_max = -1;
    int latency_count = 0;
    longint readout_res = 0;
    longint readout_cycles = 0;
    longint res_checked = 0;
    int hits_done = 0;
    int misses_done = 0;
    longint last_progress = 0;
    int shared_strobe_cycles = 0;

    // Stream sender state
    int carrier_pos [Lanes];
    int hold_before [Lanes];
    bit carrier_paused [Lanes];
    bit has_descriptor [Lanes];
    longint segment_header_cycle [Lanes];
    longint weight_header_cycle [Lanes];
    longint blocked_cycles [Lanes];
    int current_msg = -1;
    int current_beat = 0;
    bit current_drop = 0;
    int current_carrier = 0;
    int current_type = 0;
    logic [144:0] current_beats [$];
    logic [144:0] inject_beats [$];
    bit inject_drop [$];
    bit stream_valid = 0;
    bit stream_ready_seen = 0;
    logic [144:0] stream_beat = '0;
    longint beats_taken = 0;
    int messages_done = 0;
    int messages_dropped = 0;
    int segments_since_reset = 0;
    longint words_min_since_reset = 0;
    longint words_sent_since_reset = 0;
    bit replay_after_reset = 0;

    // Strobe plans
    typedef struct {
        int kind;
        int flags;
        int sym;
        int slot;
        int symbol;
        longint at;
        int block;
        longint ready;
    } plan_entry_t;

    plan_entry_t plans [Lanes][$];
    longint lane_next_free [Lanes];
    longint lane_busy_until [Lanes];
    int lane_read_pos [Lanes];
    bit lane_base_set [Lanes];
    longint lane_base_cycle [Lanes];
    int lane_base_index [Lanes];
    int strobes_issued [Lanes];

    // Answers expected on each lane
    int answer_kind [Lanes];
    longint answer_cycle [Lanes];
    int answer_count [Lanes];
    int answer_res [Lanes];
    int answer_sym [Lanes];
    int answer_slot [Lanes];
    int answer_symbol [Lanes];
    longint answer_strobe [Lanes];
    int answer_errors [Lanes];
    bit latency_pending [Lanes];
    longint latency_strobe [Lanes];
    bit readout_active [Lanes];
    longint readout_first [Lanes];
    int readout_count [Lanes];

    function automatic plan_entry_t make_entry(int kind, int flags, int sym);
        plan_entry_t entry;
        entry.kind = kind;
        entry.flags = flags;
        entry.sym = sym;
        entry.slot = sym >= 0 ? sym_slot[sym] : 0;
        entry.symbol = sym >= 0 ? sym_number[sym] : 0;
        entry.at = 0;
        entry.block = -1;
        entry.ready = -1;
        return entry;
    endfunction

    function automatic string answer_name(int l);
        return $sformatf("lane %0d slot %0d symbol %0d", l, answer_slot[l], answer_symbol[l]);
    endfunction

    function automatic string sym_name(int sym);
        if (sym < 0)
            return "no symbol";
        return $sformatf("lane %0d slot %0d symbol %0d", sym_lane[sym], sym_slot[sym], sym_number[sym]);
    endfunction

    // Initial state of every table
    function automatic void clear_state();
        for (int l = 0; l < Lanes; l++) begin
            exp_miss[l] = 0;
            exp_overrun[l] = 0;
            control_core[l] = 1;
            control_uncertain_until[l] = 0;
            carrier_pos[l] = 0;
            hold_before[l] = -1;
            carrier_paused[l] = 0;
            has_descriptor[l] = 0;
            segment_header_cycle[l] = -10;
            weight_header_cycle[l] = -10;
            blocked_cycles[l] = 0;
            lane_next_free[l] = 0;
            lane_busy_until[l] = 0;
            lane_read_pos[l] = 0;
            lane_base_set[l] = 0;
            lane_base_cycle[l] = 0;
            lane_base_index[l] = 0;
            strobes_issued[l] = 0;
            answer_kind[l] = KindNone;
            answer_cycle[l] = 0;
            answer_count[l] = 0;
            answer_res[l] = 0;
            answer_sym[l] = -1;
            answer_slot[l] = 0;
            answer_symbol[l] = 0;
            answer_strobe[l] = 0;
            answer_errors[l] = 0;
            latency_pending[l] = 0;
            latency_strobe[l] = 0;
            readout_active[l] = 0;
            readout_first[l] = 0;
            readout_count[l] = 0;
        end
    endfunction

    // Output checks, once a core cycle
    function automatic void check_outputs();
        longint t;
        bit zero_window;
        t = cyc;
        zero_window = (core_in_reset && t >= core_assert_cycle + ResetSettle)
                      || (!core_in_reset && t <= core_release_cycle + ResetEnd);
        if (core_in_reset && t < core_assert_cycle + ResetSettle)
            return;
        if (zero_window) begin
            // Let tready rise in the cycle that follows the end of the reset
            if ((ref_valid | ref_first | ref_last | ref_miss) != 0 || ref_data != 0
                || (s_axis_tready && !(!core_in_reset && t == core_release_cycle + ResetEnd))
                || s_axis_carrier_ready != 0 || s_axis_weight_ready != 0) begin
                if (!zero_error_seen)
                    report_error($sformatf("core reset: outputs not 0 (tready %0b carrier_ready %b weight_ready %b ref_valid %b ref_miss %b ref_first %b ref_last %b ref_data %0s)",
                        s_axis_tready, s_axis_carrier_ready, s_axis_weight_ready, ref_valid, ref_miss,
                        ref_first, ref_last, ref_data == 0 ? "0" : "not 0"));
                zero_error_seen = 1;
            end
            return;
        end
        for (int l = 0; l < Lanes; l++)
            check_lane(l, t);
    endfunction

    function automatic void check_lane(int l, longint t);
        bit valid;
        bit first;
        bit last;
        bit miss;
        bit exp_valid;
        bit exp_first;
        bit exp_last;
        bit exp_miss_bit;
        logic [63:0] data;
        logic [63:0] expected;
        int index;

        valid = ref_valid[l];
        first = ref_first[l];
        last = ref_last[l];
        miss = ref_miss[l];
        data = ref_data[64 * l +: 64];
        exp_valid = 0;
        exp_first = 0;
        exp_last = 0;
        exp_miss_bit = 0;
        index = 0;
        if (answer_kind[l] == KindHit && t >= answer_cycle[l] && t < answer_cycle[l] + answer_count[l]) begin
            index = int'(t - answer_cycle[l]);
            exp_valid = 1;
            exp_first = index == 0;
            exp_last = index == answer_count[l] - 1;
        end
        if (answer_kind[l] == KindMiss && t == answer_cycle[l])
            exp_miss_bit = 1;
        if (miss)
            miss_times[l].push_back($realtime);

        // Measure the latency of every answer
        if (latency_pending[l] && (valid || miss)) begin
            int latency;
            latency = int'(t - latency_strobe[l]);
            if (latency > latency_max)
                latency_max = latency;
            latency_count++;
            latency_pending[l] = 0;
        end else if (latency_pending[l] && t > latency_strobe[l] + AnswerTimeout) begin
            report_error($sformatf("lane %0d: no answer within %0d cycles to the strobe of cycle %0d (%s)",
                l, AnswerTimeout, latency_strobe[l], answer_name(l)));
            latency_pending[l] = 0;
        end

        // Measure readout throughput from first to last RE
        if (valid && first) begin
            readout_active[l] = 1;
            readout_first[l] = t;
            readout_count[l] = 0;
        end
        if (valid && readout_active[l])
            readout_count[l]++;
        if (valid && last && readout_active[l]) begin
            readout_res += readout_count[l];
            readout_cycles += t - readout_first[l] + 1;
            readout_active[l] = 0;
        end

        // Compare with the expected answer
        if (valid != exp_valid || first != exp_first || last != exp_last || miss != exp_miss_bit) begin
            if (answer_kind[l] == KindNone || answer_errors[l] == 0)
                report_error($sformatf("lane %0d: ref_valid/first/last/miss %0b%0b%0b%0b, expected %0b%0b%0b%0b (%0s, strobe at cycle %0d, now %0d after it)",
                    l, valid, first, last, miss, exp_valid, exp_first, exp_last, exp_miss_bit,
                    answer_kind[l] == KindNone ? "no answer due" : answer_name(l),
                    answer_strobe[l], t - answer_strobe[l]));
            else
                errors++;
            if (answer_kind[l] != KindNone)
                answer_errors[l]++;
        end else if (exp_valid) begin
            expected = res[answer_res[l] + index];
            res_checked++;
            if (data !== expected) begin
                if (answer_errors[l] < 3)
                    report_error($sformatf("%s RE %0d of %0d: ref_data %016h, expected %016h",
                        answer_name(l), index, answer_count[l], data, expected));
                else
                    errors++;
                answer_errors[l]++;
            end
        end

        // Close the answer
        if (answer_kind[l] != KindNone && t >= answer_cycle[l] + (answer_count[l] > 0 ? answer_count[l] : 1) - 1) begin
            if (answer_kind[l] == KindHit)
                hits_done++;
            else
                misses_done++;
            if (show_symbols != 0 || answer_errors[l] != 0)
                $display("cycle %0d: %s %0s%0s", t, answer_name(l),
                    answer_kind[l] == KindHit ? $sformatf("read, %0d REs", answer_count[l]) : "answered by ref_miss",
                    answer_errors[l] != 0 ? $sformatf(", %0d mismatches", answer_errors[l]) : "");
            answer_kind[l] = KindNone;
            answer_errors[l] = 0;
            last_progress = t;
        end
    endfunction

    // Data-ready estimate of a symbol, -1 while its last block is still to be sent
    function automatic longint ready_cycle(int l, plan_entry_t entry);
        int sym;
        int block;
        int key;
        int message;
        int pending;
        longint start;
        sym = entry.sym;
        block = entry.block >= 0 ? entry.block : sym_last_block[sym];
        key = sym_record[sym] * 128 + block;
        if (!segment_of.exists(key))
            return -1;
        message = segment_of[key];
        if (msg_done[message] < 0)
            return -1;
        pending = lane_prefix[l][sym_position[sym] + 1] - lane_prefix[l][lane_read_pos[l]];
        if (pending < 0)
            pending = 0;
        start = msg_done[message] + margin_encode;
        if (lane_busy_until[l] > start)
            start = lane_busy_until[l];
        return start + longint'(re_cycles) * pending + margin_fixed;
    endfunction

    // Strobes, once a core cycle
    function automatic void drive_strobes();
        logic [31:0] slots;
        logic [15:0] symbols;
        slots = random_word();
        symbols = random_word();
        echo_strobe = '0;
        for (int l = 0; l < Lanes; l++)
            if (plans[l].size() > 0)
                try_strobe(l, slots, symbols);
        echo_slot = slots;
        echo_symbol = symbols;
        if ($countones(echo_strobe) > 1)
            shared_strobe_cycles++;
    endfunction

    function automatic void try_strobe(int l, inout logic [31:0] slots, inout logic [15:0] symbols);
        plan_entry_t entry;
        longint t;
        bit allowed;
        t = cyc;
        entry = plans[l][0];
        allowed = core_usable();
        if ((entry.flags & FlagInReset) != 0)
            allowed = core_in_reset && t >= core_assert_cycle + ResetSettle;
        if ((entry.flags & FlagOverrun) != 0) begin
            if (answer_kind[l] != KindHit) begin
                if (allowed && t >= lane_busy_until[l])
                    report_error($sformatf("lane %0d: no readout to overrun", l));
                if (allowed && t >= lane_busy_until[l])
                    void'(plans[l].pop_front());
                return;
            end
            entry.at = answer_cycle[l] + answer_count[l] / 2;
        end else if ((entry.flags & FlagInReset) == 0 && t < lane_next_free[l]) begin
            allowed = 0;
        end
        if ((entry.flags & FlagExact) != 0 && t > entry.at) begin
            report_error($sformatf("lane %0d: strobe due in cycle %0d could not be placed", l, entry.at));
            void'(plans[l].pop_front());
            return;
        end
        if (!allowed || t < entry.at)
            return;
        if ((entry.flags & FlagPeriodic) != 0 && lane_base_set[l]) begin
            if (t < lane_base_cycle[l] + longint'(sym_index[entry.sym] - lane_base_index[l]) * symbol_period)
                return;
        end else if ((entry.flags & (FlagWaitData | FlagPeriodic)) != 0) begin
            if (entry.ready < 0) begin
                entry.ready = ready_cycle(l, entry);
                if (entry.ready >= 0 && align > 0)
                    entry.ready = (entry.ready + align - 1) / align * align;
                plans[l][0].ready = entry.ready;
            end
            if (entry.ready < 0 || t < entry.ready)
                return;
        end

        // Issue the strobe
        void'(plans[l].pop_front());
        echo_strobe[l] = 1'b1;
        slots[8 * l +: 8] = entry.slot[7:0];
        symbols[4 * l +: 4] = entry.symbol[3:0];
        strobes_issued[l]++;
        last_progress = t;
        if ((entry.flags & FlagPeriodic) != 0 && !lane_base_set[l]) begin
            lane_base_set[l] = 1;
            lane_base_cycle[l] = t;
            lane_base_index[l] = sym_index[entry.sym];
        end
        if ((entry.flags & FlagReleaseHold) != 0)
            hold_before[l] = -1;
        case (entry.kind)
            KindHit: begin
                answer_kind[l] = KindHit;
                answer_cycle[l] = t + AnswerCycle;
                answer_count[l] = sym_res[entry.sym];
                answer_res[l] = sym_base[entry.sym];
                answer_sym[l] = entry.sym;
                answer_slot[l] = entry.slot;
                answer_symbol[l] = entry.symbol;
                answer_strobe[l] = t;
                answer_errors[l] = 0;
                latency_pending[l] = 1;
                latency_strobe[l] = t;
                lane_next_free[l] = t + sym_res[entry.sym] + StrobeSpacing;
                lane_busy_until[l] = t + AnswerCycle + sym_res[entry.sym];
                lane_read_pos[l] = sym_position[entry.sym] + 1;
                // Delay the next burst strobe by 0 to 7 cycles, so readout and writer meet at every macro offset
                if (plans[l].size() > 0 && (plans[l][0].flags & FlagBurst) != 0)
                    plans[l][0].at = lane_next_free[l] + random_range(0, 7);
            end
            KindMiss: begin
                answer_kind[l] = KindMiss;
                answer_cycle[l] = t + AnswerCycle;
                answer_count[l] = 0;
                answer_sym[l] = entry.sym;
                answer_slot[l] = entry.slot;
                answer_symbol[l] = entry.symbol;
                answer_strobe[l] = t;
                answer_errors[l] = 0;
                latency_pending[l] = 1;
                latency_strobe[l] = t;
                lane_next_free[l] = t + StrobeSpacing;
                lane_busy_until[l] = t + AnswerCycle + 1;
                if (entry.sym >= 0 && sym_position[entry.sym] > lane_read_pos[l])
                    lane_read_pos[l] = sym_position[entry.sym];
                if (exp_miss[l] < 255)
                    exp_miss[l]++;
                if (show_symbols == 0)
                    $display("cycle %0d: lane %0d strobe for slot %0d symbol %0d, ref_miss due", t, l, entry.slot, entry.symbol);
            end
            default: begin
                if ((entry.flags & FlagOverrun) != 0 && exp_overrun[l] < 255)
                    exp_overrun[l]++;
                $display("cycle %0d: lane %0d strobe for slot %0d symbol %0d, to be ignored (%0s)", t, l,
                    entry.slot, entry.symbol, (entry.flags & FlagOverrun) != 0 ? "readout running" : "core in reset");
            end
        endcase
    endfunction

    // Stream sender, once a core cycle
    function automatic bit message_drops(int c, int m);
        if (msg_type[m] != 1 && msg_type[m] != 2 && msg_type[m] != 3)
            return 1;
        if (!control_core[c])
            return 1;
        if (msg_type[m] != 2 && !has_descriptor[c])
            return 1;
        return 0;
    endfunction

    function automatic bit message_eligible(int c, int m);
        if (hold_before[c] == m || carrier_paused[c] || ring_cyc < control_uncertain_until[c])
            return 0;
        if (message_drops(c, m))
            return 1;
        if (msg_type[m] == 1) begin
            if (cyc < segment_header_cycle[c] + 2)
                return 0;
            if (!s_axis_carrier_ready[c])
                return 0;
        end
        if (msg_type[m] == 3) begin
            if (cyc < weight_header_cycle[c] + 2)
                return 0;
            if (!s_axis_weight_ready[c])
                return 0;
        end
        return 1;
    endfunction

    function automatic void start_message();
        int best;
        int best_msg;
        int candidates;
        int m;
        if (inject_beats.size() > 0) begin
            current_beats.delete();
            forever begin
                current_beats.push_back(inject_beats.pop_front());
                if (current_beats[current_beats.size() - 1][144] || inject_beats.size() == 0)
                    break;
            end
            current_msg = -2;
            current_beat = 0;
            current_drop = inject_drop.pop_front();
            current_carrier = int'(current_beats[0][5:4]);
            current_type = int'(current_beats[0][3:0]);
            return;
        end
        best = -1;
        best_msg = 0;
        candidates = 0;
        for (int c = 0; c < Lanes; c++) begin
            if (carrier_pos[c] >= carrier_msgs[c].size())
                continue;
            m = carrier_msgs[c][carrier_pos[c]];
            if (!message_eligible(c, m))
                continue;
            candidates++;
            if (shuffle != 0) begin
                if (random_range(1, candidates) == 1)
                    best = c;
            end else if (best < 0 || m < best_msg) begin
                best = c;
                best_msg = m;
            end
        end
        if (best < 0)
            return;
        m = carrier_msgs[best][carrier_pos[best]];
        carrier_pos[best]++;
        msg_started[m] = 1;
        current_msg = m;
        current_beat = 0;
        current_carrier = best;
        current_type = msg_type[m];
        current_drop = message_drops(best, m);
        current_beats.delete();
        for (int b = 0; b < msg_beats[m]; b++)
            current_beats.push_back(beats[msg_first[m] + b]);
    endfunction

    function automatic void retire_beat();
        beats_taken++;
        last_progress = cyc;
        if (current_beat == 0 && !current_drop) begin
            if (current_type == 1)
                segment_header_cycle[current_carrier] = cyc - 1;
            if (current_type == 3)
                weight_header_cycle[current_carrier] = cyc - 1;
        end
        if (current_beats[current_beat][144] || current_beat == current_beats.size() - 1) begin
            if (current_drop) begin
                exp_drop++;
                messages_dropped++;
            end else begin
                if (current_type == 2)
                    has_descriptor[current_carrier] = 1;
                if (current_type == 1 && current_msg >= 0) begin
                    segments_since_reset++;
                    words_min_since_reset += msg_words_min[current_msg];
                    words_sent_since_reset += msg_words_sent[current_msg];
                end
                if (current_msg >= 0)
                    msg_done[current_msg] = cyc - 1;
            end
            messages_done++;
            current_msg = -1;
            current_beat = 0;
        end else begin
            current_beat++;
        end
        stream_valid = 0;
    endfunction

    function automatic void drive_stream();
        for (int c = 0; c < Lanes; c++)
            if (carrier_pos[c] < carrier_msgs[c].size() && core_usable()) begin
                int m;
                m = carrier_msgs[c][carrier_pos[c]];
                if (msg_type[m] == 1 && !message_drops(c, m) && !s_axis_carrier_ready[c]
                    && cyc >= segment_header_cycle[c] + 2)
                    blocked_cycles[c]++;
            end
        if (stream_valid && stream_ready_seen)
            retire_beat();
        stream_ready_seen = s_axis_tready;
        if (!core_usable()) begin
            stream_valid = 0;
        end else if (!stream_valid) begin
            if (gap_percent == 0 || random_range(0, 99) >= gap_percent) begin
                if (current_msg == -1)
                    start_message();
                if (current_msg != -1) begin
                    stream_beat = current_beats[current_beat];
                    stream_valid = 1;
                end
            end
        end
        if (stream_valid) begin
            s_axis_tdata = stream_beat[127:0];
            s_axis_tkeep = stream_beat[143:128];
            s_axis_tlast = stream_beat[144];
            s_axis_tvalid = 1'b1;
        end else begin
            s_axis_tdata = {random_word(), random_word(), random_word(), random_word()};
            s_axis_tkeep = random_word();
            s_axis_tlast = random_word() & 1;
            s_axis_tvalid = 1'b0;
        end
    endfunction

    function automatic bit sender_idle();
        if (current_msg != -1 || inject_beats.size() != 0 || stream_valid)
            return 0;
        for (int c = 0; c < Lanes; c++)
            if (carrier_pos[c] < carrier_msgs[c].size())
                return 0;
        return 1;
    endfunction

    function automatic bit strobes_idle();
        for (int l = 0; l < Lanes; l++)
            if (plans[l].size() != 0 || answer_kind[l] != KindNone || latency_pending[l])
                return 0;
        return 1;
    endfunction

    // Print where everything stands
    function automatic void dump_state();
        $display("state at cycle %0d: tready %0b carrier_ready %b weight_ready %b, %0d beats and %0d messages taken, errors %0d",
            cyc, s_axis_tready, s_axis_carrier_ready, s_axis_weight_ready, beats_taken, messages_done, errors);
        for (int c = 0; c < Lanes; c++) begin
            string head;
            head = "all sent";
            if (carrier_pos[c] < carrier_msgs[c].size())
                head = $sformatf("next message %0d (type %0d slot %0d cb %0d)", carrier_msgs[c][carrier_pos[c]],
                    msg_type[carrier_msgs[c][carrier_pos[c]]], msg_slot[carrier_msgs[c][carrier_pos[c]]],
                    msg_cb[carrier_msgs[c][carrier_pos[c]]]);
            $display("  carrier %0d: %0d of %0d messages sent, %0s, blocked for %0d cycles, %0d strobes, %0d planned%0s",
                c, carrier_pos[c], carrier_msgs[c].size(), head, blocked_cycles[c], strobes_issued[c], plans[c].size(),
                plans[c].size() > 0 ? $sformatf(", next %0s ready at %0d", sym_name(plans[c][0].sym), plans[c][0].ready) : "");
        end
    endfunction

    // Core-side process
    always @(negedge core_clk) begin
        if (running) begin
            check_outputs();
            drive_strobes();
            drive_stream();
            if (cyc - last_progress > StallLimit) begin
                dump_state();
                abort_run($sformatf("no progress for %0d cycles", StallLimit));
            end
            if (cyc > max_cycles) begin
                dump_state();
                abort_run($sformatf("watchdog: run longer than %0d cycles", max_cycles));
            end
            if (cyc % 100000 == 0)
                $display("cycle %0d: %0d beats, %0d messages, %0d hits, %0d misses, %0d errors",
                    cyc, beats_taken, messages_done, hits_done, misses_done, errors);
        end
    end

    // Ring driver, an eighth of a period after the rising edge
    typedef struct {
        bit frame;
        logic [7:0] data;
        bit replace;
        bit force_in_reset;
    } ring_byte_t;

    ring_byte_t ring_queue [$];
    bit ring_replace_now = 0;
    bit ring_prev_frame = 0;
    logic [7:0] ring_prev_data = '0;
    bit ring_prev_replace = 0;
    logic [31:0] ring_capture = '0;
    bit ring_aborted = 0;
    bit ring_busy = 0;
    int ring_frames = 0;
    int ring_errors = 0;

    always @(posedge ring_clk) begin
        ring_byte_t next;
        #(RingPeriod / 8.0);
        if (ring_queue.size() > 0 && ring_in_reset && !ring_queue[0].force_in_reset) begin
            ring_queue.delete();
            ring_aborted = 1;
        end
        if (ring_queue.size() > 0) begin
            next = ring_queue.pop_front();
            ring_in_frame = next.frame;
            ring_in_data = next.data;
            ring_replace_now = next.replace;
        end else begin
            ring_in_frame = 1'b0;
            ring_in_data = random_word();
            ring_replace_now = 1'b0;
        end
    end

    // Ring checks: every byte passes one ring cycle later, inside a frame or not, and the node drives 0 in reset
    always @(negedge ring_clk) begin
        if (running && ((ring_in_reset && ring_cyc >= ring_assert_cycle + ResetSettle)
                        || (!ring_in_reset && ring_cyc <= ring_release_cycle + ResetEnd))) begin
            if (ring_out_frame != 1'b0 || ring_out_data != 8'h00) begin
                report_error($sformatf("ring reset: ring_out_frame %0b ring_out_data %02h, expected 0", ring_out_frame, ring_out_data));
                ring_errors++;
            end
        end else if (running && !ring_in_reset && ring_cyc >= ring_release_cycle + ResetEnd + 1) begin
            if (ring_out_frame != ring_prev_frame) begin
                report_error($sformatf("ring: ring_out_frame %0b, expected %0b", ring_out_frame, ring_prev_frame));
                ring_errors++;
            end else if (ring_prev_frame && ring_prev_replace) begin
                ring_capture = {ring_capture[23:0], ring_out_data};
            end else if (ring_out_data !== ring_prev_data) begin
                report_error($sformatf("ring: ring_out_data %02h, expected %02h passed on", ring_out_data, ring_prev_data));
                ring_errors++;
            end
        end
        ring_prev_frame = ring_in_frame;
        ring_prev_data = ring_in_data;
        ring_prev_replace = ring_replace_now;
    end

    // Scenario steps act a quarter period after a rising edge
    task automatic core_step(int count);
        repeat (count) @(posedge core_clk);
        #(core_period / 4.0);
    endtask

    task automatic ring_step(int count);
        repeat (count) @(posedge ring_clk);
        #(RingPeriod / 4.0);
    endtask

    // One ring frame, returning bytes 2 to 5 of a read of this node
    task automatic ring_access(input bit write, input logic [1:0] node, input logic [7:0] address,
                               input logic [31:0] data, input bit force_in_reset, output logic [31:0] value,
                               output bit ok);
        ring_byte_t entry;
        bit replace;
        while (ring_busy)
            ring_step(1);
        ring_busy = 1;
        ring_aborted = 0;
        replace = !write && node == Sector;
        entry.frame = 1;
        entry.force_in_reset = force_in_reset;
        entry.replace = 0;
        entry.data = {write, 5'd0, node};
        ring_queue.push_back(entry);
        entry.data = address;
        ring_queue.push_back(entry);
        entry.replace = replace;
        for (int i = 3; i >= 0; i--) begin
            entry.data = data[8 * i +: 8];
            ring_queue.push_back(entry);
        end
        while (ring_queue.size() > 0)
            ring_step(1);
        ring_step(2);
        value = ring_capture;
        ok = !ring_aborted && !ring_in_reset;
        ring_frames++;
        ring_busy = 0;
        last_progress = cyc;
        if (ok && write && node == Sector && address == RegControl)
            control_written(data[3:0]);
    endtask

    // Follow a CONTROL write into the core's copy
    function automatic void control_written(logic [3:0] value);
        ring_control = value;
        for (int c = 0; c < Lanes; c++)
            if (control_core[c] != value[c]) begin
                control_core[c] = value[c];
                control_uncertain_until[c] = ring_cyc + RingSettle;
            end
    endfunction

    task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
        bit ok;
        ring_access(0, Sector, address, random_word(), 0, value, ok);
        if (!ok)
            report_error($sformatf("ring: read of register %02h was cut off", address));
    endtask

    task automatic ring_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        ring_read(address, value);
        if (value !== expected)
            report_error($sformatf("ring: %0s reads %08h, expected %08h", what, value, expected));
        else if (!quiet)
            $display("ring cycle %0d: %0s reads %08h", ring_cyc, what, value);
    endtask

    task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] value;
        bit ok;
        ring_access(1, Sector, address, data, 0, value, ok);
        if (!ok)
            report_error($sformatf("ring: write of register %02h was cut off", address));
    endtask

    // Wait until every counted event is in the counter snapshot
    task automatic settle();
        ring_step(RingSettle);
    endtask

    function automatic logic [31:0] packed_counts(int counts [Lanes]);
        logic [31:0] value;
        for (int l = 0; l < Lanes; l++)
            value[8 * l +: 8] = counts[l][7:0];
        return value;
    endfunction

    task automatic check_counters(string when);
        settle();
        ring_expect(RegMiss, packed_counts(exp_miss), {"MISS_COUNT ", when});
        ring_expect(RegOverrun, packed_counts(exp_overrun), {"OVERRUN_COUNT ", when});
        ring_expect(RegDrop, exp_drop[31:0], {"DROP_COUNT ", when});
    endtask

    // Register map checks at the start of every run
    bit preamble_done = 0;

    task automatic wait_preamble();
        while (!preamble_done)
            ring_step(1);
    endtask

    task automatic ring_preamble();
        logic [31:0] value;
        logic [31:0] sent;
        bit ok;
        ring_expect(RegId, IdValue, "ID");
        ring_expect(RegControl, 32'h0000_000F, "CONTROL after reset");
        for (int node = 0; node < 4; node++) begin
            if (node == Sector)
                continue;
            sent = random_word();
            ring_access(0, node[1:0], RegId, sent, 0, value, ok);
            ring_access(1, node[1:0], RegControl, 32'h0, 0, value, ok);
        end
        ring_expect(RegControl, 32'h0000_000F, "CONTROL after writes to other nodes");
        ring_write(RegId, 32'h1234_5678);
        ring_expect(RegId, IdValue, "ID after a write");
        ring_write(8'h07, 32'hFFFF_FFFF);
        ring_expect(8'h07, 32'h0, "unknown register 07");
        ring_expect(8'h81, 32'h0, "unknown register 81");
        ring_write(RegDrop, 32'h0000_0055);
        ring_write(RegEncCycles, 32'h0000_0055);
        ring_write(RegControl, 32'h0000_000F);
        ring_expect(RegControl, 32'h0000_000F, "CONTROL written");
    endtask

    // Core reset and its effect on the bench's model of the design
    function automatic void core_reset_assert();
        core_rst_n = 1'b0;
        core_in_reset = 1;
        core_assert_cycle = cyc;
        zero_error_seen = 0;
        for (int l = 0; l < Lanes; l++) begin
            plans[l].delete();
            answer_kind[l] = KindNone;
            latency_pending[l] = 0;
            readout_active[l] = 0;
            lane_next_free[l] = 0;
            lane_busy_until[l] = 0;
            lane_base_set[l] = 0;
            exp_miss[l] = 0;
            exp_overrun[l] = 0;
            miss_times[l].delete();
            has_descriptor[l] = 0;
            segment_header_cycle[l] = -10;
            weight_header_cycle[l] = -10;
        end
        exp_drop = 0;
        segments_since_reset = 0;
        words_min_since_reset = 0;
        words_sent_since_reset = 0;
        foreach (record_desc[r])
            if (msg_started[record_desc[r]])
                record_lost[r] = 1;
        if (!quiet)
            $display("cycle %0d: core_rst_n asserted%0s", cyc,
            current_msg >= 0 ? $sformatf(" in beat %0d of message %0d", current_beat, current_msg) : "");
    endfunction

    function automatic void core_reset_release();
        core_rst_n = 1'b1;
        core_in_reset = 0;
        core_release_cycle = cyc;
        last_progress = cyc;

        // Resume the stream with the rest of the cut message, or with a one-beat filler, which is discarded either way
        if (current_msg != -1) begin
            current_drop = 1;
        end else begin
            inject_beats.push_front({1'b1, 16'hFFFF, random_word(), random_word(), random_word(), random_word() & 32'hFFFF_FFF0});
            inject_drop.push_front(1);
        end
        if (replay_after_reset) begin
            for (int c = 0; c < Lanes; c++)
                carrier_pos[c] = 0;
            foreach (msg_done[m]) begin
                msg_done[m] = -1;
                msg_started[m] = 0;
            end
            foreach (record_lost[r])
                record_lost[r] = 0;
        end

        // Hold carriers that are off until the ring's CONTROL reaches the core's copy, which is 0xF after reset
        for (int c = 0; c < Lanes; c++) begin
            control_core[c] = ring_control[c];
            if (!ring_control[c])
                control_uncertain_until[c] = ring_cyc + RingSettle;
        end
        if (!quiet)
            $display("cycle %0d: core_rst_n released after %0d cycles", cyc, cyc - core_assert_cycle);
    endfunction

    task automatic core_reset(int cycles);
        core_reset_assert();
        core_step(cycles);
        core_reset_release();
    endtask

    task automatic ring_reset(int cycles);
        ring_rst_n = 1'b0;
        ring_in_reset = 1;
        ring_assert_cycle = ring_cyc;
        if (!quiet)
            $display("ring cycle %0d: ring_rst_n asserted", ring_cyc);
        ring_step(cycles);
        ring_rst_n = 1'b1;
        ring_in_reset = 0;
        ring_release_cycle = ring_cyc;
        ring_control = 4'hF;
        ring_step(ResetEnd - 1);
        for (int c = 0; c < Lanes; c++)
            if (!control_core[c]) begin
                control_core[c] = 1;
                control_uncertain_until[c] = ring_cyc + RingSettle;
            end
        if (!quiet)
            $display("ring cycle %0d: ring_rst_n released after %0d ring cycles", ring_cyc, cycles);
    endtask

    // Plans
    function automatic void plan_lane(int l, bit periodic);
        plans[l].delete();
        lane_read_pos[l] = lane_syms[l].size();
        for (int i = 0; i < lane_syms[l].size(); i++) begin
            int s;
            s = lane_syms[l][i];
            if (record_lost[sym_record[s]] || sym_res[s] == 0)
                continue;
            if (plans[l].size() == 0)
                lane_read_pos[l] = i;
            plans[l].push_back(make_entry(KindHit, periodic ? FlagPeriodic : FlagWaitData, s));
        end
    endfunction

    function automatic void plan_all(bit periodic);
        for (int l = 0; l < Lanes; l++)
            plan_lane(l, periodic);
    endfunction

    function automatic int planned_count();
        int count;
        count = 0;
        for (int l = 0; l < Lanes; l++)
            count += plans[l].size();
        return count;
    endfunction

    // A one-cycle strobe that must land in the given cycle
    function automatic void plan_exact(int l, int kind, int flags, int slot, int symbol, longint at);
        plan_entry_t entry;
        entry = make_entry(kind, FlagExact | flags, -1);
        entry.slot = slot;
        entry.symbol = symbol;
        entry.at = at;
        plans[l].push_front(entry);
    endfunction

    // Tag older than every slot of the case
    function automatic int old_tag(int l);
        if (carrier_records[l].size() == 0)
            return 0;
        return (record_tag[carrier_records[l][0]] + 200) % 256;
    endfunction

    task automatic wait_quiet();
        while (!(sender_idle() && strobes_idle()))
            core_step(1);
        core_step(20);
    endtask

    task automatic wait_for(int strobes_needed, int l);
        while (strobes_issued[l] < strobes_needed && plans[l].size() > 0)
            core_step(1);
    endtask

    function automatic int busiest_lane();
        int best;
        best = 0;
        for (int l = 0; l < Lanes; l++)
            if (lane_syms[l].size() > lane_syms[best].size())
                best = l;
        return best;
    endfunction

    // Miss strobe in the first cycle after a core reset, for a symbol that is not in any window
    function automatic void strobe_after_reset(int l, int slot, int symbol);
        plan_exact(l, KindMiss, 0, slot, symbol, core_release_cycle + ResetEnd);
    endfunction

    // Descriptor for a probe: the case's first descriptor moved to another carrier and slot
    function automatic void inject_descriptor(int c, int slot, bit drops);
        int m;
        logic [144:0] beat;
        m = record_desc[0];
        beat = beats[msg_first[m]];
        beat[5:4] = c[1:0];
        beat[15:8] = slot[7:0];
        inject_beats.push_back(beat);
        inject_beats.push_back(beats[msg_first[m] + 1]);
        inject_drop.push_back(drops);
    endfunction

    task automatic wait_stream_idle();
        while (inject_beats.size() != 0 || current_msg != -1 || stream_valid)
            core_step(1);
    endtask

    // Runs

    task automatic run_standard();
        plan_all(symbol_period > 0);
        wait_quiet();
    endtask

    task automatic run_overrun();
        // Strobe every lane once more while it reads out, with the next symbol's tags
        plan_all(0);
        for (int l = 0; l < Lanes; l++) begin
            for (int i = 1; i + 1 < plans[l].size(); i++) begin
                if (sym_res[plans[l][i].sym] >= 64) begin
                    plan_entry_t entry;
                    entry = make_entry(KindIgnored, FlagOverrun, plans[l][i + 1].sym);
                    plans[l].insert(i + 1, entry);
                    break;
                end
            end
        end
        wait_quiet();
    endtask

    // Send the case, then read every lane at the shortest strobe spacing while its writer refills the window
    task automatic run_burst();
        longint start;
        longint last_taken;
        int most_res;
        while (!sender_idle())
            core_step(1);
        last_taken = 0;
        foreach (msg_done[m])
            if (msg_done[m] > last_taken)
                last_taken = msg_done[m];
        most_res = 0;
        for (int l = 0; l < Lanes; l++)
            if (lane_prefix[l][lane_syms[l].size()] > most_res)
                most_res = lane_prefix[l][lane_syms[l].size()];
        start = last_taken + margin_encode + longint'(re_cycles) * most_res + margin_fixed;
        $display("cycle %0d: every message taken, bursts of strobes start at cycle %0d", cyc, start);
        for (int l = 0; l < Lanes; l++) begin
            plan_lane(l, 0);
            for (int i = 0; i < plans[l].size(); i++)
                plans[l][i].flags = FlagBurst;
            if (plans[l].size() > 0)
                plans[l][0].at = start + random_range(0, 3);
        end
        wait_quiet();
    endtask

    // Strobe for a symbol older than every record until MISS_COUNT saturates
    task automatic run_saturation();
        int lane;
        lane = Lanes - 1;
        for (int i = 0; i < 260; i++)
            plans[lane].push_back(make_entry(KindMiss, 0, -1));
        for (int i = plans[lane].size() - 260; i < plans[lane].size(); i++) begin
            plans[lane][i].slot = old_tag(lane);
            plans[lane][i].symbol = i % SymbolsPerSlot;
        end
        $display("lane %0d: 260 strobes for slot %0d, older than every record", lane, old_tag(lane));
        read_misses_in_flight(lane);
        wait_quiet();
    endtask

    // Answers counted by time t, as the saturating counter holds them
    function automatic int misses_by(int l, realtime t);
        int count;
        count = 0;
        foreach (miss_times[l][i])
            if (miss_times[l][i] <= t)
                count++;
        return count > 255 ? 255 : count;
    endfunction

    // Read MISS_COUNT back to back while the answers arrive, so that reads meet every phase of the copy rounds
    task automatic read_misses_in_flight(int lane);
        realtime start;
        realtime stop;
        logic [31:0] value;
        int low;
        int high;
        int reads;
        wait_preamble();
        reads = 0;
        while (plans[lane].size() > 0 || answer_kind[lane] != KindNone) begin
            start = $realtime;
            ring_read(RegMiss, value);
            stop = $realtime;
            reads++;

            // Accept any count from 64 ring cycles before the frame up to its end
            // The counter takes an answer a cycle after the port shows it, so the lower bound starts two cycles earlier.
            for (int l = 0; l < Lanes; l++) begin
                low = misses_by(l, start - 64 * RingPeriod - 2 * core_period);
                high = misses_by(l, stop);
                if (int'(value[8 * l +: 8]) < low || int'(value[8 * l +: 8]) > high)
                    report_error($sformatf("ring: MISS_COUNT lane %0d reads %0d during the misses, expected %0d to %0d",
                        l, value[8 * l +: 8], low, high));
            end
        end
        $display("cycle %0d: %0d MISS_COUNT reads during the misses, last %08h", cyc, reads, value);
    endtask

    task automatic run_reset_core();
        int target;
        int l;
        int lost_sym;
        int lane;

        // First reset at beat 30 of a long segment that is still to be sent
        target = -1;
        foreach (msg_first[m])
            if (target < 0 && msg_type[m] == 1 && msg_beats[m] >= 32 && !msg_started[m])
                target = m;
        if (target < 0)
            abort_run("reset_core: the case has no segment of 32 beats or more");
        $display("reset_core: first core reset at beat 30 of message %0d (carrier %0d slot %0d cb %0d)",
            target, msg_carrier[target], msg_slot[target], msg_cb[target]);
        plan_all(0);
        while (!(current_msg == target && current_beat == 30 && stream_valid))
            core_step(1);
        core_reset_assert();

        // Strobe inside the reset, which must be ignored
        core_step(40);
        plan_exact(0, KindIgnored, FlagInReset, old_tag(0), 0, cyc + 1);
        core_step(60);
        core_reset_release();

        // Strobe a lost symbol in the first cycle after the reset
        l = msg_carrier[target];
        lost_sym = -1;
        for (int i = 0; i < lane_syms[l].size(); i++)
            if (lost_sym < 0 && record_lost[sym_record[lane_syms[l][i]]])
                lost_sym = lane_syms[l][i];
        if (lost_sym >= 0)
            strobe_after_reset(l, sym_slot[lost_sym], sym_number[lost_sym]);
        else
            strobe_after_reset(l, old_tag(l), 0);

        // Resume the stream, whose cut message and messages before each carrier's next descriptor are discarded
        plan_after_replay();
        lane = plan_skip();
        wait_quiet();

        // Reset the core with carrier 3 off, then check that CONTROL stays and reaches the core again
        wait_preamble();
        ring_write(RegControl, 32'h7);
        settle();
        core_reset(CoreResetMin);
        ring_expect(RegControl, 32'h7, "CONTROL after a core reset");
        probe_control(4'h7, "after a core reset with carrier 3 off");
        ring_write(RegControl, 32'hF);
        settle();

        // Read the counters inside core resets started across every phase of the ring's copy rounds
        read_in_core_reset(32);

        // Reset again to clear the probe, send the case again and cut a readout with a third reset
        replay_after_reset = 1;
        core_reset(CoreResetMin);
        plan_after_replay();
        lane = -1;
        while (lane < 0) begin
            core_step(1);
            for (int c = 0; c < Lanes; c++)
                if (lane < 0 && answer_kind[c] == KindHit && answer_count[c] >= 64
                    && cyc >= answer_cycle[c] + answer_count[c] / 2)
                    lane = c;
            if (sender_idle() && strobes_idle())
                abort_run("reset_core: no readout of 64 REs or more to cut");
        end
        $display("reset_core: core reset in the middle of the readout of lane %0d", lane);
        core_reset(CoreResetMin + random_range(0, 40));
        strobe_after_reset(lane, old_tag(lane), 0);
        plan_after_replay();
        wait_quiet();

        reset_across_miss();
    endtask

    // Start a core reset in each cycle of a ref_miss answer on every lane, from the strobe to two cycles after the answer
    task automatic reset_across_miss();
        int issued;
        int lane;
        replay_after_reset = 0;
        wait_preamble();
        for (int step = 0; step <= AnswerCycle + 2; step++) begin
            wait_quiet();
            issued = strobes_issued[0];
            for (int l = 0; l < Lanes; l++)
                plan_exact(l, KindMiss, 0, old_tag(l), step % SymbolsPerSlot, cyc + 2);
            while (strobes_issued[0] == issued)
                core_step(1);
            core_step(step);
            core_reset(CoreResetMin);

            // Answer a miss in the first cycle after the reset, then count it alone
            lane = step % Lanes;
            strobe_after_reset(lane, old_tag(lane), 0);
            wait_quiet();
            check_counters($sformatf("after a core reset from cycle %0d of the answers", step + 1));
        end
    endtask

    // A core reset leaves the ring's registers as they were, so a read inside the reset gives the counts from before it
    task automatic read_in_core_reset(int steps);
        logic [31:0] drops_before;
        logic [31:0] misses_before;
        logic [31:0] value;
        for (int step = 0; step < steps; step++) begin
            settle();
            drops_before = exp_drop[31:0];
            misses_before = packed_counts(exp_miss);
            ring_step(1);
            core_step(step % 8 * 4 + step / 8);
            core_reset_assert();
            ring_step(4);
            ring_read(RegDrop, value);
            if (value !== drops_before)
                report_error($sformatf("ring: DROP_COUNT reads %08h inside a core reset, %08h before it", value, drops_before));
            ring_read(RegMiss, value);
            if (value !== misses_before)
                report_error($sformatf("ring: MISS_COUNT reads %08h inside a core reset, %08h before it", value, misses_before));
            while (cyc < core_assert_cycle + CoreResetMin)
                core_step(1);
            core_reset_release();
            core_step(ResetEnd);
            wait_stream_idle();
        end
        $display("cycle %0d: counters read inside %0d core resets, %0d errors", cyc, steps, errors);
    endtask

    function automatic bit has_miss_planned(int l);
        for (int i = 0; i < plans[l].size(); i++)
            if (plans[l][i].kind == KindMiss)
                return 1;
        return 0;
    endfunction

    // Strobe symbol k + 1 while k waits unread, then strobe the dropped k
    function automatic int plan_skip();
        for (int l = 0; l < Lanes; l++) begin
            for (int i = 1; i + 1 < plans[l].size(); i++) begin
                plan_entry_t older;
                plan_entry_t newer;
                older = plans[l][i];
                newer = plans[l][i + 1];
                if (older.kind != KindHit || newer.kind != KindHit)
                    continue;
                if (sym_position[newer.sym] != sym_position[older.sym] + 1)
                    continue;
                plans[l].delete(i);
                if (sym_res[older.sym] + sym_res[newer.sym] <= WindowRes - WindowSlack) begin
                    $display("lane %0d: slot %0d symbol %0d is skipped and read after symbol %0d", l,
                        older.slot, older.symbol, newer.symbol);
                    plans[l].insert(i + 1, make_entry(KindMiss, 0, older.sym));
                end else begin
                    // Both symbols cannot fit the window, so the newer one is still incomplete and misses
                    $display("lane %0d: slot %0d symbol %0d is skipped, symbol %0d misses because the window is full", l,
                        older.slot, older.symbol, newer.symbol);
                    plans[l][i].kind = KindMiss;
                    plans[l][i].sym = newer.sym;
                    plans[l][i].block = sym_last_block[older.sym];
                    plans[l][i].flags = FlagWaitData;
                    plans[l].insert(i + 1, make_entry(KindMiss, 0, older.sym));
                end
                return l;
            end
        end
        return -1;
    endfunction

    // Strobe the eighth data symbol of each lane's last slot first, then one of the seven dropped before it
    function automatic int skip_seven(int l);
        int first;
        int total;
        int last_slot;
        if (plans[l].size() < 8)
            return 0;
        last_slot = plans[l][plans[l].size() - 1].slot;
        first = plans[l].size() - 1;
        while (first > 0 && plans[l][first - 1].slot == last_slot)
            first--;
        if (first + 8 > plans[l].size())
            return 0;
        total = 0;
        for (int i = first; i < first + 8; i++) begin
            if (plans[l][i].kind != KindHit || sym_position[plans[l][i].sym] != sym_position[plans[l][first].sym] + i - first)
                return 0;
            total += sym_res[plans[l][i].sym];
        end
        if (total > WindowRes - WindowSlack)
            return 0;
        $display("lane %0d: slot %0d symbols %0d to %0d are skipped, symbol %0d is read first", l, last_slot,
            plans[l][first].symbol, plans[l][first + 6].symbol, plans[l][first + 7].symbol);
        plans[l].insert(first + 8, make_entry(KindMiss, 0, plans[l][first].sym));
        for (int i = 0; i < 7; i++)
            plans[l].delete(first);
        return 7;
    endfunction

    // Skip each even symbol whose successor in the slot has bit 1 set (2, 6, 10), then strobe the dropped one
    task automatic run_skips();
        int skipped;
        plan_all(0);
        skipped = 0;
        for (int l = 0; l < Lanes; l++)
            skipped += skip_seven(l);
        for (int l = 0; l < Lanes; l++) begin
            for (int i = 1; i + 1 < plans[l].size(); i++) begin
                plan_entry_t older;
                plan_entry_t newer;
                older = plans[l][i];
                newer = plans[l][i + 1];
                if (older.kind != KindHit || newer.kind != KindHit || older.slot != newer.slot
                    || older.symbol[0] || !newer.symbol[1])
                    continue;
                if (sym_position[newer.sym] != sym_position[older.sym] + 1
                    || sym_res[older.sym] + sym_res[newer.sym] > WindowRes - WindowSlack)
                    continue;
                plans[l].delete(i);
                plans[l].insert(i + 1, make_entry(KindMiss, 0, older.sym));
                $display("lane %0d: slot %0d symbol %0d is skipped and read after symbol %0d", l,
                    older.slot, older.symbol, newer.symbol);
                skipped++;
                i++;
            end
        end
        if (skipped == 0)
            abort_run("small_alloc: no symbol to skip");
        wait_quiet();
    endtask

    task automatic run_reset_ring();
        logic [31:0] value;
        bit ok;
        int lane;
        lane = busiest_lane();
        plan_all(0);

        // Reset the ring in the middle of a read frame and send a write frame during the reset
        wait_for(lane_syms[lane].size() / 3 + 1, lane);
        wait_preamble();
        while (ring_busy)
            ring_step(1);
        fork
            ring_access(0, Sector, RegMiss, 32'h0, 0, value, ok);
        join_none
        ring_step(3);
        ring_rst_n = 1'b0;
        ring_in_reset = 1;
        ring_assert_cycle = ring_cyc;
        $display("ring cycle %0d: ring_rst_n asserted in the middle of a frame", ring_cyc);
        ring_step(2);
        while (ring_busy)
            ring_step(1);
        begin
            ring_byte_t entry;
            entry.frame = 1;
            entry.replace = 0;
            entry.force_in_reset = 1;
            entry.data = {1'b1, 5'd0, Sector};
            ring_queue.push_back(entry);
            entry.data = RegControl;
            ring_queue.push_back(entry);
            for (int i = 0; i < 4; i++) begin
                entry.data = 8'h00;
                ring_queue.push_back(entry);
            end
        end
        ring_step(8);
        ring_rst_n = 1'b1;
        ring_in_reset = 0;
        ring_release_cycle = ring_cyc;
        ring_control = 4'hF;
        $display("ring cycle %0d: ring_rst_n released", ring_cyc);
        ring_step(ResetEnd - 1);
        ring_expect(RegId, IdValue, "ID in the first ring cycle after the reset");
        ring_expect(RegControl, 32'h0000_000F, "CONTROL after the ring reset");

        // Reset the ring between frames
        wait_for(2 * lane_syms[lane].size() / 3 + 1, lane);
        ring_step(1);
        ring_reset(7);
        ring_expect(RegControl, 32'h0000_000F, "CONTROL in the first ring cycle after the reset");
        wait_quiet();
    endtask

    task automatic run_late_symbol();
        int done;
        plan_all(0);
        done = 0;
        for (int order = 0; order < Lanes && done < 2; order++) begin
            int l;
            l = (2 * order + 1) % 5 % Lanes;
            // Withhold the last segments of a symbol that spans two blocks, after one already read
            for (int i = 1; i < plans[l].size(); i++) begin
                plan_entry_t entry;
                int s;
                int prior;
                entry = plans[l][i];
                s = entry.sym;
                prior = plans[l][i - 1].sym;
                if (sym_first_block[s] >= sym_last_block[s] || sym_record[prior] != sym_record[s]
                    || sym_last_block[prior] >= sym_last_block[s])
                    continue;
                hold_before[l] = segment_of[sym_record[s] * 128 + sym_last_block[s]];
                plans[l][i].kind = KindMiss;
                plans[l][i].block = sym_last_block[s] - 1;
                plans[l][i].flags = FlagWaitData | FlagReleaseHold;
                $display("lane %0d: slot %0d symbol %0d is strobed before its block %0d is sent", l,
                    sym_slot[s], sym_number[s], sym_last_block[s]);
                done++;
                break;
            end
        end
        if (done == 0)
            abort_run("late_symbol: no symbol spans two code blocks after another of its slot");
        wait_quiet();
    endtask

    task automatic run_backpressure();
        int full;
        int others;
        int progress;
        int dropped_before;
        full = -1;
        for (int l = Lanes - 1; l >= 0; l--)
            if (lane_syms[l].size() > 0 && (full < 0 || l == 2))
                full = l;
        plan_all(symbol_period > 0);
        plans[full].delete();
        others = planned_count();
        if (others == 0)
            abort_run("backpressure: the case needs two carriers");
        $display("backpressure: lane %0d gets no strobes and fills up", full);

        // Let the full lane hold its own carrier alone
        while (planned_count() > others / 2)
            core_step(1);
        if (blocked_cycles[full] < 1000)
            report_error($sformatf("backpressure: carrier %0d was never held by carrier_ready (%0d cycles)", full,
                blocked_cycles[full]));
        $display("cycle %0d: carrier %0d held for %0d cycles, other lanes on schedule", cyc, full, blocked_cycles[full]);

        // Switch the full carrier off and count its discarded messages
        wait_preamble();
        dropped_before = messages_dropped;
        ring_write(RegControl, 32'hF & ~(32'h1 << full));
        ring_expect(RegControl, 32'hF & ~(32'h1 << full), "CONTROL with one carrier off");
        wait_quiet();
        $display("carrier %0d: %0d messages discarded after sensing was switched off", full, messages_dropped - dropped_before);
        if (messages_dropped - dropped_before == 0)
            report_error($sformatf("backpressure: carrier %0d had no messages left to discard", full));
    endtask

    task automatic run_resets_min();
        int lane;
        int tag;
        logic [31:0] value;
        replay_after_reset = 1;
        lane = busiest_lane();
        plan_all(0);

        // Reset the core alone for exactly 64 cycles at a random point of the traffic
        wait_for(1, lane);
        core_step(random_range(1, 6000));
        core_reset_then_strobe(lane);
        plan_after_replay();

        // Reset the ring alone for exactly 4 ring cycles
        wait_for(2, lane);
        wait_preamble();
        core_step(random_range(1, 3000));
        ring_step(1);
        ring_reset(RingResetMin);
        ring_expect(RegId, IdValue, "ID in the first ring cycle after a minimum ring reset");
        ring_expect(RegControl, 32'h0000_000F, "CONTROL after a minimum ring reset");

        // Assert both resets together and release the ring first
        wait_for(3, lane);
        core_step(random_range(1, 3000));
        fork
            core_reset_then_strobe(lane);
            begin
                ring_reset(RingResetMin);
                ring_expect(RegId, IdValue, "ID after both resets, core still in reset");
            end
        join
        plan_after_replay();

        // Assert both resets and release the core first
        wait_for(2, lane);
        core_step(random_range(1, 3000));
        fork
            core_reset_then_strobe(lane);
            begin
                #50.0;
                ring_step(1);
                ring_reset(RingResetMin);
                ring_expect(RegId, IdValue, "ID after both resets, core released first");
            end
        join
        plan_after_replay();
        ring_expect(RegControl, 32'h0000_000F, "CONTROL after both resets");

        // Let the replayed traffic finish
        wait_quiet();
        check_counters("after the reset sequence");

        // Start a core reset in each core cycle across one CONTROL write
        $display("stepping a core reset over %0d cycles of a CONTROL write", reset_steps);
        replay_after_reset = 0;
        for (int c = 0; c < Lanes; c++)
            carrier_pos[c] = carrier_msgs[c].size();
        quiet = 1;
        for (int step = 0; step < reset_steps; step++) begin
            core_reset_step(step);
            if (step % 50 == 49 || step == reset_steps - 1)
                $display("cycle %0d: core reset steps 0 to %0d done, %0d errors", cyc, step, errors);
        end

        // Start a ring reset in each ring cycle across one CONTROL write
        $display("stepping a ring reset over %0d ring cycles of a CONTROL write", ring_steps);
        for (int step = 0; step < ring_steps; step++) begin
            ring_reset_step(step);
            if (step % 10 == 9 || step == ring_steps - 1)
                $display("cycle %0d: ring reset steps 0 to %0d done, %0d errors", cyc, step, errors);
        end
        quiet = 0;
        ring_write(RegControl, 32'hF);
        settle();
    endtask

    task automatic core_reset_then_strobe(int lane);
        core_reset(CoreResetMin);
        strobe_after_reset(lane, old_tag(lane), random_range(0, 13));
    endtask

    function automatic void plan_after_replay();
        for (int c = 0; c < Lanes; c++) begin
            plan_entry_t first;
            bit has_first;
            has_first = plans[c].size() > 0;
            if (has_first)
                first = plans[c].pop_front();
            plan_lane(c, 0);
            if (has_first)
                plans[c].push_front(first);
        end
    endfunction

    // Probe the core's copy of CONTROL with one descriptor a carrier, discarded where the carrier is off
    task automatic probe_control(logic [3:0] expected, string when);
        longint drops_before;
        drops_before = exp_drop;
        for (int c = 0; c < Lanes; c++)
            inject_descriptor(c, 100 + c, !expected[c]);
        wait_stream_idle();
        settle();
        ring_expect(RegDrop, exp_drop[31:0], $sformatf("DROP_COUNT %0s", when));
    endtask

    task automatic core_reset_step(int step);
        logic [31:0] value;
        bit ok;
        logic [3:0] written;
        // Alternate one and three carriers off, so a stale copy changes the count of discarded descriptors
        written = step[0] ? 4'b0001 : 4'b1110;
        fork
            ring_access(1, Sector, RegControl, {28'd0, written}, 0, value, ok);
            begin
                while (ring_queue.size() == 0 || ring_in_frame == 0)
                    #(core_period / 8.0);
                core_step(step + 1);
                core_reset(CoreResetMin);
            end
        join
        if (!ok)
            report_error("ring: CONTROL write was cut off");
        control_written(written);
        for (int c = 0; c < Lanes; c++)
            control_uncertain_until[c] = 0;
        settle();
        probe_control(written, $sformatf("core reset %0d cycles into the CONTROL write", step));
    endtask

    task automatic ring_reset_step(int step);
        logic [31:0] value;
        bit ok;
        fork
            ring_access(1, Sector, RegControl, 32'h0, 0, value, ok);
            begin
                while (ring_queue.size() == 0 || ring_in_frame == 0)
                    #(core_period / 8.0);
                ring_step(step + 1);
                ring_reset(RingResetMin);
            end
        join
        settle();
        ring_expect(RegControl, 32'h0000_000F, $sformatf("CONTROL, ring reset %0d ring cycles into a write", step));
        probe_control(4'hF, $sformatf("ring reset %0d ring cycles into a CONTROL write", step));
        core_step(1);
        core_reset(CoreResetMin);
        core_step(2);
        wait_stream_idle();
    endtask

    // Counters, figures and the verdict
    task automatic finish_run();
        logic [31:0] bits_value;
        logic [31:0] cycles_value;
        wait_quiet();
        wait_preamble();
        check_counters("at the end");
        ring_expect(RegId, IdValue, "ID at the end");
        ring_expect(RegControl, {28'd0, ring_control}, "CONTROL at the end");
        ring_read(RegEncBits, bits_value);
        ring_read(RegEncCycles, cycles_value);
        $display("ENC_BITS %0d, ENC_CYCLES %0d", bits_value, cycles_value);

        // Bound the encoder counters by the cycles since the core reset, one coded word a cycle at most
        if (bits_value[6:0] != 0)
            report_error($sformatf("ENC_BITS %0d is not a multiple of 128", bits_value));
        if (longint'(cycles_value) > cyc - core_release_cycle || longint'(bits_value) > 128 * (cyc - core_release_cycle))
            report_error($sformatf("ENC_BITS %0d or ENC_CYCLES %0d exceeds what %0d cycles since the core reset allow",
                bits_value, cycles_value, cyc - core_release_cycle));
        if (segments_since_reset > 0 && (bits_value == 0 || cycles_value == 0))
            report_error($sformatf("ENC_BITS %0d and ENC_CYCLES %0d after %0d segments", bits_value, cycles_value,
                segments_since_reset));

        // Compare ENC_BITS with the coded words of the segments taken since the core reset
        if (longint'(bits_value) != 128 * words_sent_since_reset)
            report_error($sformatf("ENC_BITS %0d, expected %0d for %0d segments since the core reset (%0d with the columns selection reaches)",
                bits_value, 128 * words_sent_since_reset, segments_since_reset, 128 * words_min_since_reset));
        else
            $display("ENC_BITS %0d as expected for %0d segments since the core reset", bits_value, segments_since_reset);
        $display("%0d strobes answered (%0d read, %0d ref_miss), %0d REs compared, %0d beats and %0d messages sent, %0d discarded",
            latency_count, hits_done, misses_done, res_checked, beats_taken, messages_done, messages_dropped);
        $display("%0d cycles with strobes on more than one carrier", shared_strobe_cycles);
        if (latency_count == 0)
            report_error("no strobe was answered");
        else
            $display("FIGURE echo_latency_cycles %0d", latency_max);
        if (readout_cycles > 0)
            $display("FIGURE readout_re_per_cycle %0.4f", real'(readout_res) / real'(readout_cycles));
        else if (hits_done > 0)
            report_error("no readout was measured");
        if (test_name == "workload") begin
            if (cycles_value == 0 || bits_value == 0)
                report_error("ENC_BITS or ENC_CYCLES is 0 after the workload");
            else begin
                $display("FIGURE encoder_bits_per_cycle %0.3f", real'(bits_value) / real'(cycles_value));
                if (real'(bits_value) / real'(cycles_value) < EncoderGoalBits)
                    report_error($sformatf("encoder gives %0.3f coded bits a cycle, below the goal of %0.1f",
                        real'(bits_value) / real'(cycles_value), EncoderGoalBits));
            end
        end
        $display("errors: %0d", errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // Scenario
    initial begin : scenario
        string default_case;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("gaps=%d", gap_percent));
        void'($value$plusargs("shuffle=%d", shuffle));
        void'($value$plusargs("margin=%d", margin_encode));
        void'($value$plusargs("margin_fixed=%d", margin_fixed));
        void'($value$plusargs("re_cycles=%d", re_cycles));
        void'($value$plusargs("steps=%d", reset_steps));
        void'($value$plusargs("ring_steps=%d", ring_steps));
        void'($value$plusargs("max_cycles=%d", max_cycles));
        void'($value$plusargs("show=%d", show_symbols));
        void'($value$plusargs("period_ns=%f", core_period));
        random_state = 32'h2545_f491 ^ (seed * 32'h9E37_79B9);
        if (random_state == 0)
            random_state = 1;

        case (test_name)
            "workload": begin
                default_case = "workload";
                symbol_period = 10045;
            end
            "basic", "crc_edges", "ptrs_dmrs", "small_alloc": default_case = test_name;
            "lbrm": begin
                default_case = "lbrm";
                gap_percent = 15;
            end
            "misc": begin
                default_case = "misc";
                gap_percent = 20;
                shuffle = 1;
                align = 2048;
            end
            "reset_core", "reset_ring": default_case = "misc";
            "resets_min": begin
                default_case = "misc";
                gap_percent = 10;
                shuffle = 1;
            end
            "late_symbol": default_case = "workload";
            "backpressure": begin
                default_case = "workload";
                symbol_period = 10045;
            end
            default: begin
                $display("ERROR unknown test %s", test_name);
                $display("BENCH FAIL");
                $finish;
            end
        endcase
        case_name = default_case;
        void'($value$plusargs("case=%s", case_name));
        case_dir = {"tests/cases/", case_name};
        void'($value$plusargs("case_dir=%s", case_dir));
        void'($value$plusargs("symbol_period=%d", symbol_period));
        void'($value$plusargs("gaps=%d", gap_percent));
        void'($value$plusargs("shuffle=%d", shuffle));
        void'($value$plusargs("align=%d", align));
        $display("test %s, case %s, seed %0d, core period %0.3f ns, stream gaps %0d%%, symbol period %0d cycles",
            test_name, case_dir, seed, core_period, gap_percent, symbol_period);

        load_case();
        clear_state();

        // Hold both resets from the first cycle
        running = 1;
        // Join by a flag: a fork-join here does not compile with split C++ functions
        ring_released = 0;
        fork
            begin
                ring_step(8);
                ring_rst_n = 1'b1;
                ring_in_reset = 0;
                ring_release_cycle = ring_cyc;
                ring_released = 1;
            end
        join_none
        core_step(100);
        core_reset_release();
        wait (ring_released);
        last_progress = cyc;

        fork
            begin
                ring_preamble();
                preamble_done = 1;
            end
        join_none

        case (test_name)
            "reset_core": run_reset_core();
            "reset_ring": run_reset_ring();
            "late_symbol": run_late_symbol();
            "backpressure": run_backpressure();
            "resets_min": run_resets_min();
            "basic": run_overrun();
            "ptrs_dmrs": run_burst();
            "small_alloc": run_skips();
            "misc": begin
                run_overrun();
                run_saturation();
            end
            default: run_standard();
        endcase
        while (ring_busy)
            ring_step(1);
        finish_run();
    end

endmodule
