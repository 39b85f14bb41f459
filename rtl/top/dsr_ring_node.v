// Register ring node
module dsr_ring_node (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             test_mode,
    input      [1:0]  sector_id,

    input      [7:0]  ring_in_data,
    input             ring_in_frame,
    output reg [7:0]  ring_out_data,
    output reg        ring_out_frame,

    output reg        ring_req,
    output reg [3:0]  ring_control,
    output reg [10:0] ring_clear,
    input             core_ack,
    input      [31:0] snap_miss,
    input      [31:0] snap_overrun,
    input      [31:0] snap_drop,
    input      [24:0] snap_enc_words,
    input      [31:0] snap_enc_cycles
);

    localparam [31:0] ID_VALUE = 32'h44535206;

    // Track the byte position in the frame
    reg [2:0] byte_index;

    always @(posedge clk) begin
        if (!rst_n)
            byte_index <= 3'd0;
        else if (!ring_in_frame || byte_index == 3'd5)
            byte_index <= 3'd0;
        else
            byte_index <= byte_index + 3'd1;
    end

    // Decode the frame header
    reg       write_frame;
    reg       node_hit;
    reg [7:0] register_address;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_frame <= 1'b0;
            node_hit <= 1'b0;
        end else if (ring_in_frame && byte_index == 3'd0) begin
            write_frame <= ring_in_data[7];
            node_hit <= ring_in_data[1:0] == sector_id;
        end
    end

    always @(posedge clk) begin
        if (ring_in_frame && byte_index == 3'd1)
            register_address <= ring_in_data;
    end

    // Write CONTROL
    reg  [3:0] control;
    wire       data_byte;
    wire       last_write_byte;

    assign data_byte = ring_in_frame && byte_index >= 3'd2;
    assign last_write_byte = data_byte && node_hit && write_frame && byte_index == 3'd5;

    always @(posedge clk) begin
        if (!rst_n)
            control <= 4'hf;
        else if (last_write_byte && register_address == 8'h01)
            control <= ring_in_data[3:0];
    end

    // Decode counter clears
    // Bits [3:0] clear MISS_COUNT of carriers 0 to 3, [7:4] OVERRUN_COUNT,
    // then DROP_COUNT, ENC_BITS and ENC_CYCLES.
    reg [10:0] clear_written;

    always @(*) begin
        clear_written = 11'b0;
        if (last_write_byte) begin
            case (register_address)
                8'h02:   clear_written[3:0] = ring_in_data[3:0];
                8'h03:   clear_written[7:4] = ring_in_data[3:0];
                8'h04:   clear_written[8] = 1'b1;
                8'h05:   clear_written[9] = 1'b1;
                8'h06:   clear_written[10] = 1'b1;
                default: clear_written = 11'b0;
            endcase
        end
    end

    // Select the read value
    reg  [31:0] miss_copy;
    reg  [31:0] overrun_copy;
    reg  [31:0] drop_copy;
    reg  [24:0] enc_words_copy;
    reg  [31:0] enc_cycles_copy;
    reg  [31:0] read_word;
    reg  [7:0]  read_byte;

    always @(*) begin
        case (register_address)
            8'h00:   read_word = ID_VALUE;
            8'h01:   read_word = {28'b0, control};
            8'h02:   read_word = miss_copy;
            8'h03:   read_word = overrun_copy;
            8'h04:   read_word = drop_copy;
            8'h05:   read_word = {enc_words_copy, 7'b0};
            8'h06:   read_word = enc_cycles_copy;
            default: read_word = 32'b0;
        endcase
    end

    always @(*) begin
        case (byte_index)
            3'd2:    read_byte = read_word[31:24];
            3'd3:    read_byte = read_word[23:16];
            3'd4:    read_byte = read_word[15:8];
            default: read_byte = read_word[7:0];
        endcase
    end

    // Pass bytes on, replacing read data
    always @(posedge clk) begin
        if (!rst_n) begin
            ring_out_data <= 8'b0;
            ring_out_frame <= 1'b0;
        end else begin
            ring_out_frame <= ring_in_frame;
            if (data_byte && node_hit && !write_frame)
                ring_out_data <= read_byte;
            else
                ring_out_data <= ring_in_data;
        end
    end

    // Run handshake rounds with the core
    // A round starts with request and acknowledge low and copies with both
    // high, so each side samples only data that the other holds still. A
    // reset of one side drops its own half, and the other side completes its
    // phase and waits. The minimum reset lengths outlast the other side's
    // synchronizer. Copies skip bytes 2 to 4 so that a read sees one snapshot.
    wire ack_seen;
    wire round_start;
    wire copy_take;
    wire copy_clk;

    dsr_sync_bit u_ack_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (core_ack),
        .data_out (ack_seen)
    );

    assign round_start = rst_n & ~ring_req & ~ack_seen;
    assign copy_take = ring_req & ack_seen & ~(data_byte && byte_index != 3'd5);

    always @(posedge clk) begin
        if (!rst_n)
            ring_req <= 1'b0;
        else if (round_start)
            ring_req <= 1'b1;
        else if (copy_take)
            ring_req <= 1'b0;
    end

    always @(posedge clk) begin
        if (round_start)
            ring_control <= control;
    end

    // Hold clears until a round starts, and send each in one round only
    // A clear written in the cycle that starts a round waits for the next.
    reg [10:0] clear_pending;

    always @(posedge clk) begin
        if (!rst_n)
            clear_pending <= 11'b0;
        else if (round_start)
            clear_pending <= clear_written;
        else
            clear_pending <= clear_pending | clear_written;
    end

    always @(posedge clk) begin
        if (round_start)
            ring_clear <= clear_pending;
    end

    // Copy the counter snapshot
    dsr_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (copy_take | ~rst_n),
        .test_enable (scan_en | test_mode),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk) begin
        if (!rst_n) begin
            miss_copy <= 32'b0;
            overrun_copy <= 32'b0;
            drop_copy <= 32'b0;
            enc_words_copy <= 25'b0;
            enc_cycles_copy <= 32'b0;
        end else begin
            miss_copy <= snap_miss;
            overrun_copy <= snap_overrun;
            drop_copy <= snap_drop;
            enc_words_copy <= snap_enc_words;
            enc_cycles_copy <= snap_enc_cycles;
        end
    end

endmodule
