// RE window and symbol writer
module lane_window (
    input              clk,
    input              rst_n,
    input              test_enable,

    input              in_valid,
    input      [15:0]  in_bits,
    input              in_tb_start,
    input              in_block_last,
    input              in_bank,
    output             in_ready,

    input      [114:0] desc0_bank0,
    input      [114:0] desc0_bank1,
    input      [62:0]  desc1_bank0,
    input      [62:0]  desc1_bank1,

    output reg         block_free,
    output reg         block_free_bank,

    output             alloc_write,
    output             alloc_bank,
    output     [8:0]   alloc_start_prb,
    output             alloc_ptrs_k,
    output     [1:0]   alloc_ptrs_rb,
    output     [3:0]   alloc_prg_shift,
    output     [1:0]   alloc_qm,

    input              horizon_valid,
    input      [7:0]   horizon_slot,
    input      [3:0]   horizon_symbol,
    input              store_empty,
    input              store_full,
    input      [10:0]  head_start,

    output             record_push,
    output     [7:0]   record_slot,
    output     [3:0]   record_symbol,
    output     [10:0]  record_start,
    output     [11:0]  record_length,
    output             record_wbank,
    output             record_dmrs,
    output             record_ptrs,

    output             slot_start,
    output             slot_start_bank,
    output             slot_end,
    output             slot_end_bank,
    output             slot_flush,

    input              read_enable,
    input      [9:0]   read_word,
    output reg [63:0]  read_data
);

    // Input queue, two entries
    reg  [18:0] queue_entry [0:1];
    reg         queue_head;
    reg  [1:0]  queue_count;
    wire        pop;

    wire [18:0] head_entry    = queue_entry[queue_head];
    wire        head_valid    = queue_count != 2'd0;
    wire [15:0] head_bits     = head_entry[15:0];
    wire        head_tb_start = head_entry[16];
    wire        head_last     = head_entry[17];
    wire        head_bank     = head_entry[18];

    wire        queue_tail_index = queue_count[0] ^ queue_head;

    assign in_ready = queue_count != 2'd2;

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_head  <= 1'b0;
            queue_count <= 2'd0;
        end else begin
            if (pop)
                queue_head <= ~queue_head;
            queue_count <= queue_count + {1'b0, in_valid} - {1'b0, pop};
        end
    end

    always @(posedge clk) begin
        if (in_valid)
            queue_entry[queue_tail_index] <= {in_bank, in_block_last, in_tb_start, in_bits};
    end

    // Return the bank after its last RE
    always @(posedge clk) begin
        if (!rst_n) begin
            block_free <= 1'b0;
        end else begin
            block_free <= pop & head_last;
        end
    end

    always @(posedge clk)
        block_free_bank <= head_bank;

    // Writer states
    localparam W_IDLE   = 3'd0;
    localparam W_SETUP1 = 3'd1;
    localparam W_SETUP2 = 3'd2;
    localparam W_SYMBOL = 3'd3;
    localparam W_RUN    = 3'd4;
    localparam W_FLUSH  = 3'd5;

    reg  [2:0]  state;

    // Transport block context
    reg  [7:0]  tb_slot;
    reg         tb_wbank;
    reg  [4:0]  tb_end;
    reg  [13:0] tb_dmrs;
    reg         tb_cdm_nodata;
    reg         tb_ptrs_on;
    reg  [1:0]  tb_ptrs_l;
    reg         tb_ptrs_k;
    reg  [1:0]  tb_ptrs_rb;
    reg  [8:0]  tb_num_prb;
    reg  [8:0]  tb_start_prb;
    reg  [3:0]  tb_prg_shift;
    reg  [1:0]  tb_qm;
    reg  [9:0]  prb_triple;
    reg  [11:0] len_ptrs;
    reg  [7:0]  ptrs_prbs;

    wire [114:0] head_desc0 = head_bank ? desc0_bank1 : desc0_bank0;
    wire [62:0]  head_desc1 = head_bank ? desc1_bank1 : desc1_bank0;

    // PT-RS PRBs of a symbol, ceil((num_prb - ptrs_rb) / K)
    wire [8:0]  ptrs_span  = tb_num_prb - {7'd0, tb_ptrs_rb};
    wire [9:0]  ptrs_round = {1'b0, ptrs_span} + (tb_ptrs_k ? 10'd3 : 10'd1);
    wire [7:0]  ptrs_quot  = tb_ptrs_k ? ptrs_round[9:2] : ptrs_round[8:1];
    wire        ptrs_none  = tb_num_prb <= {7'd0, tb_ptrs_rb};

    // Symbol walk
    reg  [4:0]  symbol;
    reg         symbol_first;
    reg  [2:0]  ptrs_gap;

    wire [2:0]  ptrs_period = (tb_ptrs_l == 2'd0) ? 3'd1 :
                              (tb_ptrs_l == 2'd1) ? 3'd2 : 3'd4;
    wire [15:0] dmrs_mask   = {2'b00, tb_dmrs};
    wire [11:0] len_full    = {prb_triple, 2'b00};
    wire [11:0] len_dmrs    = tb_cdm_nodata ? 12'd0 : {1'b0, prb_triple, 1'b0};
    wire        symbol_past = symbol >= tb_end;
    wire        symbol_dmrs = dmrs_mask[symbol[3:0]];
    wire        symbol_ptrs = tb_ptrs_on & ~symbol_dmrs & (symbol_first | (ptrs_gap == ptrs_period));
    wire [11:0] symbol_len  = symbol_dmrs ? len_dmrs :
                              symbol_ptrs ? len_ptrs : len_full;

    // Tail record, the symbol being written
    reg         tail_valid;
    reg  [3:0]  tail_symbol;
    reg  [11:0] tail_len;
    reg  [11:0] tail_count;
    reg  [10:0] tail_start;
    reg         tail_dmrs;
    reg         tail_ptrs;

    wire tail_older;
    wire tail_same;

    lane_order u_tail_order (
        .first_slot    (tb_slot),
        .first_symbol  (tail_symbol),
        .second_slot   (horizon_slot),
        .second_symbol (horizon_symbol),
        .older         (tail_older),
        .same          (tail_same)
    );

    // A symbol at or before the latest request was asked for or passed over, so the
    // rest of its REs is dropped and its space is given back. The drop holds to the
    // end of the symbol, because the REs stored after a gap would not start at its
    // first word if a request for an older symbol made it live again.
    reg  tail_dropped;
    wire discard   = tail_dropped | (horizon_valid & (tail_older | tail_same));
    wire tail_live = tail_valid & ~discard;

    // Window space in words
    reg  [10:0] write_pointer;
    wire [10:0] base = ~store_empty ? head_start :
                       tail_live ? tail_start : write_pointer;
    wire [10:0] occupied = write_pointer - base;
    wire        space_ok = ~occupied[10];

    // Packing and pending words
    reg  [47:0] pack;
    reg  [1:0]  pack_count;
    reg  [9:0]  pack_address;

    wire [73:0] pending_entry [0:1];
    reg         pending_head;
    reg  [1:0]  pending_count;
    wire        pending_write;

    // Every symbol starts on a new word, so a complete record never shares a
    // word with the symbol being written after it.
    wire last_re        = tail_count == tail_len - 12'd1;
    wire need_word      = pack_count == 2'd0;
    wire completes_word = (pack_count == 2'd3) | last_re;
    wire pending_ok     = pending_count != 2'd2;

    // The first RE of a block starts its transport block only once
    reg  start_taken;
    wire head_new_tb = head_tb_start & ~start_taken;

    wire run_accept = head_valid & ~head_new_tb &
                      (discard | ((~need_word | space_ok) & (~completes_word | pending_ok)));

    assign pop = (state == W_IDLE) ? head_valid & ~head_new_tb :
                 (state == W_RUN) ? run_accept : 1'b0;

    wire store_word = (state == W_RUN) & run_accept & ~discard;
    wire pend_push  = store_word & completes_word;

    wire [9:0]  word_address = need_word ? write_pointer[9:0] : pack_address;
    wire [63:0] word_data;

    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : g_lane
            assign word_data[16*g +: 16] = (pack_count == g) ? head_bits : pack[16*g +: 16];
        end
    endgenerate

    assign word_data[63:48] = head_bits;

    assign record_push   = (state == W_FLUSH) & ~discard & (pending_count == 2'd0) & ~store_full;
    assign record_slot   = tb_slot;
    assign record_symbol = tail_symbol;
    assign record_start  = tail_start;
    assign record_length = tail_len;
    assign record_wbank  = tb_wbank;
    assign record_dmrs   = tail_dmrs;
    assign record_ptrs   = tail_ptrs;

    // Writer control
    always @(posedge clk) begin
        if (!rst_n) begin
            state         <= W_IDLE;
            tail_valid    <= 1'b0;
            write_pointer <= 11'd0;
            pack_count    <= 2'd0;
            start_taken   <= 1'b0;
        end else begin
            if (pop)
                start_taken <= 1'b0;
            else if ((state == W_IDLE) & head_valid & head_new_tb)
                start_taken <= 1'b1;
            case (state)
                W_IDLE: begin
                    if (head_valid & head_new_tb)
                        state <= W_SETUP1;
                end
                W_SETUP1: begin
                    state <= W_SETUP2;
                end
                W_SETUP2: begin
                    state <= W_SYMBOL;
                end
                W_SYMBOL: begin
                    if (symbol_past) begin
                        state <= W_IDLE;
                    end else if (symbol_len != 12'd0) begin
                        tail_valid <= 1'b1;
                        state      <= W_RUN;
                    end
                end
                W_RUN: begin
                    if (head_valid & head_new_tb) begin
                        tail_valid <= 1'b0;
                        pack_count <= 2'd0;
                        state      <= W_IDLE;
                    end else if (run_accept) begin
                        if (discard | completes_word)
                            pack_count <= 2'd0;
                        else
                            pack_count <= pack_count + 2'd1;
                        if (store_word & need_word)
                            write_pointer <= write_pointer + 11'd1;
                        if (last_re & discard) begin
                            tail_valid <= 1'b0;
                            state      <= W_SYMBOL;
                        end else if (last_re) begin
                            state <= W_FLUSH;
                        end
                    end
                end
                W_FLUSH: begin
                    if (discard | record_push) begin
                        tail_valid <= 1'b0;
                        state      <= W_SYMBOL;
                    end
                end
                default: begin
                    state <= W_IDLE;
                end
            endcase
        end
    end

    // Hold the drop of the tail
    always @(posedge clk) begin
        if (!rst_n)
            tail_dropped <= 1'b0;
        else if (state == W_SYMBOL)
            tail_dropped <= 1'b0;
        else if ((state == W_RUN) & run_accept & discard)
            tail_dropped <= 1'b1;
    end

    // Mark where the writing of a slot starts and ends
    assign slot_start      = (state == W_IDLE) & head_valid & head_new_tb;
    assign slot_start_bank = head_desc0[83];
    assign slot_end        = ((state == W_SYMBOL) & symbol_past) | ((state == W_RUN) & head_valid & head_new_tb);
    assign slot_end_bank   = tb_wbank;
    assign slot_flush      = state == W_FLUSH;

    // Load the transport block context
    always @(posedge clk) begin
        case (state)
            W_IDLE: begin
                if (head_valid & head_new_tb) begin
                    tb_slot       <= head_desc1[62:55];
                    tb_wbank      <= head_desc0[83];
                    tb_end        <= {1'b0, head_desc1[3:0]} + {1'b0, head_desc1[7:4]};
                    tb_dmrs       <= head_desc1[39:26];
                    tb_cdm_nodata <= head_desc1[40];
                    tb_ptrs_on    <= head_desc1[41];
                    tb_ptrs_k     <= head_desc1[42];
                    tb_ptrs_l     <= head_desc1[44:43];
                    tb_ptrs_rb    <= head_desc1[50:49];
                    tb_num_prb    <= head_desc1[25:17];
                    tb_start_prb  <= head_desc1[16:8];
                    tb_prg_shift  <= head_desc1[54:51];
                    tb_qm         <= head_desc0[81:80];
                end
            end
            W_SETUP1: begin
                prb_triple <= {tb_num_prb, 1'b0} + {1'b0, tb_num_prb};
                ptrs_prbs  <= ptrs_none ? 8'd0 : ptrs_quot;
            end
            W_SETUP2: begin
                len_ptrs <= len_full - {4'd0, ptrs_prbs};
            end
            W_SYMBOL: begin
                if (!symbol_past) begin
                    tail_symbol <= symbol[3:0];
                    tail_len    <= symbol_len;
                    tail_start  <= write_pointer;
                    tail_dmrs   <= symbol_dmrs;
                    tail_ptrs   <= symbol_ptrs;
                end
            end
            default: begin
            end
        endcase
    end

    // Count symbols and the REs of the tail
    always @(posedge clk) begin
        if (!rst_n) begin
            symbol       <= 5'd0;
            symbol_first <= 1'b0;
            ptrs_gap     <= 3'd0;
            tail_count   <= 12'd0;
        end else if ((state == W_IDLE) & head_valid & head_new_tb) begin
            symbol       <= {1'b0, head_desc1[3:0]};
            symbol_first <= 1'b1;
            ptrs_gap     <= 3'd0;
        end else if ((state == W_SYMBOL) & ~symbol_past) begin
            symbol       <= symbol + 5'd1;
            symbol_first <= 1'b0;
            ptrs_gap     <= (symbol_dmrs | symbol_ptrs) ? 3'd1 :
                            (ptrs_gap == 3'd7) ? 3'd7 : ptrs_gap + 3'd1;
            tail_count   <= 12'd0;
        end else if ((state == W_RUN) & run_accept) begin
            tail_count <= tail_count + 12'd1;
        end
    end

    // Readout parameters of the slot
    assign alloc_write     = state == W_SETUP1;
    assign alloc_bank      = tb_wbank;
    assign alloc_start_prb = tb_start_prb;
    assign alloc_ptrs_k    = tb_ptrs_k;
    assign alloc_ptrs_rb   = tb_ptrs_rb;
    assign alloc_prg_shift = tb_prg_shift;
    assign alloc_qm        = tb_qm;

    // Pack four REs a word
    always @(posedge clk) begin
        if (store_word & ~completes_word)
            pack <= word_data[47:0];
    end

    always @(posedge clk) begin
        if (!rst_n)
            pack_address <= 10'd0;
        else if (store_word & ~completes_word & need_word)
            pack_address <= write_pointer[9:0];
    end

    // Pending words, readout wins the macro
    wire [73:0] pending_head_entry = pending_entry[pending_head];
    wire [9:0]  pending_address    = pending_head_entry[73:64];
    wire        pending_index      = pending_count[0] ^ pending_head;

    assign pending_write = (pending_count != 2'd0) &
                           ~(read_enable & (read_word[1:0] == pending_address[1:0]));

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_head  <= 1'b0;
            pending_count <= 2'd0;
        end else begin
            if (pending_write)
                pending_head <= ~pending_head;
            pending_count <= pending_count + {1'b0, pend_push} - {1'b0, pending_write};
        end
    end

    wire [1:0] pending_gclk;

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_pending
            wire load_here = pend_push & (pending_index == g);

            reg [73:0] entry;

            dsr_clock_gate u_gate (
                .clk         (clk),
                .enable      (load_here),
                .test_enable (test_enable),
                .gated_clk   (pending_gclk[g])
            );

            always @(posedge pending_gclk[g])
                entry <= {word_address, word_data};

            assign pending_entry[g] = entry;
        end
    endgenerate

    // Window macros, word w in macro w mod 4
    wire [63:0] macro_data [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_macro
            wire reading = read_enable & (read_word[1:0] == g);
            wire writing = pending_write & (pending_address[1:0] == g);

            dsr_sram_256x64 u_sram (
                .clk        (clk),
                .enable     (reading | writing),
                .write      (writing),
                .address    (reading ? read_word[9:2] : pending_address[9:2]),
                .write_data (pending_head_entry[63:0]),
                .read_data  (macro_data[g])
            );
        end
    endgenerate

    // Register the read word
    reg        read_done;
    reg  [1:0] read_macro;
    wire       read_gclk;

    always @(posedge clk) begin
        if (!rst_n)
            read_done <= 1'b0;
        else
            read_done <= read_enable;
    end

    always @(posedge clk)
        read_macro <= read_word[1:0];

    dsr_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (test_enable),
        .gated_clk   (read_gclk)
    );

    always @(posedge read_gclk)
        read_data <= macro_data[read_macro];

endmodule
