// Core status counters
module dsr_status (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             test_mode,

    input      [3:0]  re_miss,
    input      [3:0]  re_overrun,
    input             drop_pulse,
    input             coded_word,
    input             enc_job_busy,

    input             ring_req,
    input      [3:0]  ring_control,
    input      [10:0] ring_clear,
    output reg        core_ack,
    output reg [3:0]  sensing_on,

    output reg [31:0] snap_miss,
    output reg [31:0] snap_overrun,
    output reg [31:0] snap_drop,
    output reg [24:0] snap_enc_words,
    output reg [31:0] snap_enc_cycles
);

    // Register events
    // Misses and overruns of a carrier count only while its sensing bit is
    // set in the core's copy of CONTROL, in the cycle that brings the event.
    reg [3:0] miss_event;
    reg [3:0] overrun_event;
    reg       drop_event;
    reg       word_event;
    reg       busy_event;

    always @(posedge clk) begin
        if (!rst_n) begin
            miss_event <= 4'b0;
            overrun_event <= 4'b0;
            drop_event <= 1'b0;
            word_event <= 1'b0;
            busy_event <= 1'b0;
        end else begin
            miss_event <= re_miss & sensing_on;
            overrun_event <= re_overrun & sensing_on;
            drop_event <= drop_pulse;
            word_event <= coded_word;
            busy_event <= enc_job_busy;
        end
    end

    // Clear the counters that the round names, at the snapshot's edge
    wire        capture;
    wire [10:0] clear;

    assign clear = ring_clear & {11{capture}};

    // Count per carrier
    wire [31:0] miss_count;
    wire [31:0] overrun_count;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            dsr_sat_counter #(.WIDTH(8)) u_miss (
                .clk          (clk),
                .rst_n        (rst_n),
                .clear        (clear[lane]),
                .count_enable (miss_event[lane]),
                .count        (miss_count[8*lane+7:8*lane])
            );

            dsr_sat_counter #(.WIDTH(8)) u_overrun (
                .clk          (clk),
                .rst_n        (rst_n),
                .clear        (clear[lane + 4]),
                .count_enable (overrun_event[lane]),
                .count        (overrun_count[8*lane+7:8*lane])
            );
        end
    endgenerate

    // Count drops, coded words and busy cycles
    // ENC_BITS is the word count times 128, so only the word count is held.
    wire [31:0] drop_count;
    wire [24:0] enc_words;
    wire [31:0] enc_cycles;

    dsr_sat_counter #(.WIDTH(32)) u_drop (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (clear[8]),
        .count_enable (drop_event),
        .count        (drop_count)
    );

    dsr_sat_counter #(.WIDTH(25)) u_enc_words (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (clear[9]),
        .count_enable (word_event),
        .count        (enc_words)
    );

    dsr_sat_counter #(.WIDTH(32)) u_enc_cycles (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (clear[10]),
        .count_enable (busy_event),
        .count        (enc_cycles)
    );

    // Answer the ring handshake
    // The acknowledge follows the synchronized request, and CONTROL and the
    // snapshot load on its rising edge only. A core reset leaves the snapshot
    // as it is, so a ring copy already under way still sees stable data.
    wire req_seen;
    wire snap_clk;

    dsr_sync_bit u_req_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (ring_req),
        .data_out (req_seen)
    );

    assign capture = req_seen & ~core_ack;

    always @(posedge clk) begin
        if (!rst_n)
            core_ack <= 1'b0;
        else
            core_ack <= req_seen;
    end

    always @(posedge clk) begin
        if (!rst_n)
            sensing_on <= 4'hf;
        else if (capture)
            sensing_on <= ring_control;
    end

    // Hold the counter snapshot
    dsr_clock_gate u_snap_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en | test_mode),
        .gated_clk   (snap_clk)
    );

    always @(posedge snap_clk) begin
        snap_miss <= miss_count;
        snap_overrun <= overrun_count;
        snap_drop <= drop_count;
        snap_enc_words <= enc_words;
        snap_enc_cycles <= enc_cycles;
    end

endmodule
