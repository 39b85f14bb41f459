// Bit selection and bit interleaver
module lane_select (
    input              clk,
    input              rst_n,
    input              test_enable,

    input      [114:0] desc0_bank0,
    input      [114:0] desc0_bank1,
    input      [1:0]   desc_present,
    input      [1:0]   bank_ready,
    input      [1:0]   bank_in_use,

    output             read_enable,
    output             read_bank,
    output     [7:0]   read_address,
    input      [127:0] read_data0,
    input      [127:0] read_data1,

    output             block_start,
    output             block_bank,
    output             block_tb_first,
    output     [1:0]   qm,

    input              out_ready,
    input              scramble_ready,
    output             push,
    output     [15:0]  push_bits,
    output             push_tb_start,
    output             push_block_last,
    output             push_bank
);

    localparam ROWS       = 8;
    localparam ROW_BITS   = 56;
    localparam CHUNK_BITS = 24;

    // Setup engine states
    localparam SETUP_IDLE = 2'd0;
    localparam SETUP_PREP = 2'd1;
    localparam SETUP_DIV1 = 2'd2;
    localparam SETUP_DIV2 = 2'd3;

    reg         next_bank;
    reg  [1:0]  setup_state;
    reg         staged_valid;
    reg  [17:0] staged_res;
    reg  [14:0] staged_step;
    reg  [14:0] staged_m;
    reg  [14:0] staged_m2;
    reg  [14:0] staged_c0;

    reg  [19:0] div_quotient;
    reg  [14:0] div_remainder;
    reg  [14:0] div_divisor;
    reg  [4:0]  div_count;

    // Next block descriptor
    wire [114:0] next_desc = next_bank ? desc0_bank1 : desc0_bank0;
    wire [19:0]  next_e    = next_desc[19:0];
    wire [14:0]  next_k0   = next_desc[34:20];
    wire [14:0]  next_ncb  = next_desc[49:35];
    wire [14:0]  next_fs   = next_desc[64:50];
    wire [14:0]  next_fe   = next_desc[79:65];
    wire [1:0]   next_qm   = next_desc[81:80];

    wire [4:0]  next_two_qm = {1'b0, next_qm, 2'b00} + 5'd4;
    wire [14:0] next_fill   = next_fe - next_fs;
    wire [14:0] next_m      = next_ncb - next_fill;
    wire [14:0] next_m2     = next_ncb - next_fe;
    wire [14:0] next_c0     = (next_k0 < next_fs) ? next_k0 :
                              (next_k0 < next_fe) ? next_fs :
                              next_k0 - next_fill;

    // Restoring divider step
    wire [15:0] div_trial      = {div_remainder, div_quotient[19]};
    wire        div_fits       = div_trial >= {1'b0, div_divisor};
    wire [15:0] div_trial_left = div_fits ? div_trial - {1'b0, div_divisor} : div_trial;
    wire        div_last       = div_count == 5'd19;

    wire setup_go = (setup_state == SETUP_IDLE) & ~staged_valid &
                    desc_present[next_bank] & ~bank_in_use[next_bank];

    wire start;

    // Derive per-block constants
    // The quotient E/(2 Qm) counts the block's REs and 2 (E/(2 Qm)) mod M
    // is the distance between interleaver rows in the buffer without filler.
    always @(posedge clk) begin
        if (!rst_n) begin
            setup_state  <= SETUP_IDLE;
            staged_valid <= 1'b0;
            next_bank    <= 1'b0;
            div_count    <= 5'd0;
        end else begin
            if (start)
                next_bank <= ~next_bank;
            if (start)
                staged_valid <= 1'b0;
            case (setup_state)
                SETUP_IDLE: begin
                    if (setup_go)
                        setup_state <= SETUP_PREP;
                end
                SETUP_PREP: begin
                    div_count   <= 5'd0;
                    setup_state <= SETUP_DIV1;
                end
                SETUP_DIV1: begin
                    div_count <= div_count + 5'd1;
                    if (div_last) begin
                        div_count   <= 5'd0;
                        setup_state <= SETUP_DIV2;
                    end
                end
                default: begin
                    div_count <= div_count + 5'd1;
                    if (div_last) begin
                        staged_valid <= 1'b1;
                        setup_state  <= SETUP_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        case (setup_state)
            SETUP_PREP: begin
                staged_m      <= next_m;
                staged_m2     <= next_m2;
                staged_c0     <= next_c0;
                div_quotient  <= next_e;
                div_remainder <= 15'd0;
                div_divisor   <= {10'd0, next_two_qm};
            end
            SETUP_DIV1: begin
                div_quotient  <= {div_quotient[18:0], div_fits};
                div_remainder <= div_trial_left[14:0];
                if (div_last) begin
                    staged_res    <= {div_quotient[16:0], div_fits};
                    div_quotient  <= {div_quotient[17:0], div_fits, 1'b0};
                    div_remainder <= 15'd0;
                    div_divisor   <= staged_m;
                end
            end
            SETUP_DIV2: begin
                div_quotient  <= {div_quotient[18:0], div_fits};
                div_remainder <= div_trial_left[14:0];
                if (div_last)
                    staged_step <= div_trial_left[14:0];
            end
            default: begin
            end
        endcase
    end

    // Active block
    reg         active;
    reg         active_bank;
    reg  [1:0]  active_qm;
    reg  [17:0] res_left;
    reg         first_pending;
    reg         initing;
    reg  [2:0]  init_row;
    reg  [14:0] init_acc;
    reg  [14:0] active_step;
    reg  [14:0] active_m;
    reg  [14:0] active_m2;

    reg         p1_valid;
    reg  [2:0]  p1_row;
    reg         p2_valid;
    reg  [2:0]  p2_row;
    reg  [6:0]  p2_offset;
    reg  [4:0]  p2_length;
    reg         p3_valid;
    reg  [2:0]  p3_row;
    reg  [4:0]  p3_length;
    reg  [CHUNK_BITS-1:0] p3_chunk;

    wire [114:0] active_desc = active_bank ? desc0_bank1 : desc0_bank0;
    wire [14:0]  active_fs   = active_desc[64:50];
    wire [14:0]  active_fe   = active_desc[79:65];

    wire pipe_empty = ~p1_valid & ~p2_valid & ~p3_valid;
    assign start = staged_valid & bank_ready[next_bank] & ~active & pipe_empty;

    wire [2:0] last_row = {active_qm, 1'b1};

    wire [15:0] acc_sum  = init_acc + active_step;
    wire [14:0] acc_next = (acc_sum >= {1'b0, active_m}) ? acc_sum - {1'b0, active_m} : acc_sum[14:0];
    wire        acc_seg  = init_acc < active_fs;
    wire [14:0] acc_pos  = acc_seg ? init_acc : init_acc + active_fe - active_fs;
    wire [14:0] acc_rem  = acc_seg ? active_fs - init_acc : active_m - init_acc;

    wire [ROWS-1:0] row_count_ok;
    wire            rows_ok = &row_count_ok;

    assign push = active & ~initing & rows_ok & out_ready & scramble_ready;
    wire   block_end = push & (res_left == 18'd1);

    // Start, initialize rows, count REs
    always @(posedge clk) begin
        if (!rst_n) begin
            active        <= 1'b0;
            initing       <= 1'b0;
            first_pending <= 1'b0;
        end else begin
            if (start) begin
                active        <= 1'b1;
                initing       <= 1'b1;
                first_pending <= next_desc[82];
            end
            if (initing & (init_row == last_row))
                initing <= 1'b0;
            if (push)
                first_pending <= 1'b0;
            if (block_end)
                active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            active_bank <= 1'b0;
            res_left    <= 18'd0;
            init_row    <= 3'd0;
        end else if (start) begin
            active_bank <= next_bank;
            res_left    <= staged_res;
            init_row    <= 3'd0;
        end else begin
            if (initing)
                init_row <= init_row + 3'd1;
            if (push)
                res_left <= res_left - 18'd1;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            active_qm   <= next_qm;
            init_acc    <= staged_c0;
            active_step <= staged_step;
            active_m    <= staged_m;
            active_m2   <= staged_m2;
        end else if (initing) begin
            init_acc <= acc_next;
        end
    end

    assign block_start    = start;
    assign block_bank     = next_bank;
    assign block_tb_first = next_desc[82];
    assign qm             = active_qm;

    // Row state, flattened for the shared datapath
    wire [15*ROWS-1:0] row_pos_flat;
    wire [15*ROWS-1:0] row_rem_flat;
    wire [7*ROWS-1:0]  row_count_flat;
    wire [ROWS-1:0]    row_seg;
    wire [ROWS-1:0]    row_ready;
    wire [ROWS-1:0]    row_credit_ok;
    wire [ROWS-1:0]    row_head0;
    wire [ROWS-1:0]    row_head1;
    wire [ROWS-1:0]    row_active;

    assign row_active = {{2{active_qm == 2'd3}}, {2{active_qm[1]}}, {2{active_qm != 2'd0}}, 2'b11};

    genvar g;

    // Pick a row to fetch, round robin
    reg  [2:0]      pick_last;
    wire [ROWS-1:0] eligible;
    reg  [2:0]      pick_row;
    reg             pick_found;
    reg  [2:0]      pick_try;
    integer         i;

    generate
        for (g = 0; g < ROWS; g = g + 1) begin : g_eligible
            assign eligible[g] = active & row_ready[g] & row_active[g] & row_credit_ok[g] &
                                 ~(p1_valid & (p1_row == g));
        end
    endgenerate

    always @* begin
        pick_row   = 3'd0;
        pick_found = 1'b0;
        pick_try   = pick_last;
        for (i = 0; i < ROWS; i = i + 1) begin
            pick_try = pick_try + 3'd1;
            if (!pick_found && eligible[pick_try]) begin
                pick_row   = pick_try;
                pick_found = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            p1_valid  <= 1'b0;
            pick_last <= 3'd0;
        end else begin
            p1_valid <= pick_found;
            if (pick_found)
                pick_last <= pick_row;
        end
    end

    always @(posedge clk)
        p1_row <= pick_row;

    // Issue the read and step the row pointer
    wire [14:0] sel_pos = row_pos_flat[15*p1_row +: 15];
    wire [14:0] sel_rem = row_rem_flat[15*p1_row +: 15];
    wire        sel_seg = row_seg[p1_row];

    wire [7:0]  word_room = 8'd128 - {1'b0, sel_pos[6:0]};
    wire [4:0]  room_len  = (word_room < CHUNK_BITS) ? word_room[4:0] : CHUNK_BITS;
    wire        seg_jump  = sel_rem <= {10'd0, room_len};
    wire [4:0]  take_len  = seg_jump ? sel_rem[4:0] : room_len;
    wire [14:0] pos_next  = seg_jump ? (sel_seg ? active_fe : 15'd0) : sel_pos + {10'd0, take_len};
    wire [14:0] rem_next  = seg_jump ? (sel_seg ? active_m2 : active_fs) : sel_rem - {10'd0, take_len};

    assign read_enable  = p1_valid;
    assign read_bank    = active_bank;
    assign read_address = sel_pos[14:7];

    always @(posedge clk) begin
        if (!rst_n)
            p2_valid <= 1'b0;
        else
            p2_valid <= p1_valid;
    end

    always @(posedge clk) begin
        p2_row    <= p1_row;
        p2_offset <= sel_pos[6:0];
        p2_length <= take_len;
    end

    // Extract the chunk from the read word
    wire [127:0] fetched     = active_bank ? read_data1 : read_data0;
    wire [127:0] fetched_shr = fetched >> p2_offset;
    wire [CHUNK_BITS:0] chunk_mask = {(CHUNK_BITS+1){1'b1}} << p2_length;

    always @(posedge clk) begin
        if (!rst_n)
            p3_valid <= 1'b0;
        else
            p3_valid <= p2_valid;
    end

    always @(posedge clk) begin
        p3_row    <= p2_row;
        p3_length <= p2_length;
        p3_chunk  <= fetched_shr[CHUNK_BITS-1:0] & ~chunk_mask[CHUNK_BITS-1:0];
    end

    // Rows
    wire [6:0]          ins_count   = row_count_flat[7*p3_row +: 7];
    wire [6:0]          ins_place   = push ? ins_count - 7'd2 : ins_count;
    wire [ROW_BITS-1:0] ins_shifted = {{(ROW_BITS-CHUNK_BITS){1'b0}}, p3_chunk} << ins_place;

    generate
        for (g = 0; g < ROWS; g = g + 1) begin : g_row
            wire init_here   = initing & (init_row == g);
            wire fetch_here  = p1_valid & (p1_row == g);
            wire insert_here = p3_valid & (p3_row == g);
            wire use_here    = push & row_active[g];

            wire [6:0] credit_add = fetch_here ? {2'b00, take_len} : 7'd0;
            wire [6:0] count_add  = insert_here ? {2'b00, p3_length} : 7'd0;
            wire [6:0] used       = use_here ? 7'd2 : 7'd0;

            reg        ready;
            reg  [6:0] credit;
            reg  [6:0] count;
            reg  [14:0] pos;
            reg  [14:0] rem;
            reg        seg;

            always @(posedge clk) begin
                if (!rst_n) begin
                    ready  <= 1'b0;
                    credit <= 7'd0;
                    count  <= 7'd0;
                end else if (start) begin
                    ready <= 1'b0;
                end else if (init_here) begin
                    ready  <= 1'b1;
                    credit <= 7'd0;
                    count  <= 7'd0;
                end else begin
                    credit <= credit + credit_add - used;
                    count  <= count + count_add - used;
                end
            end

            always @(posedge clk) begin
                if (init_here) begin
                    pos <= acc_pos;
                    rem <= acc_rem;
                    seg <= acc_seg;
                end else if (fetch_here) begin
                    pos <= pos_next;
                    rem <= rem_next;
                    seg <= seg_jump ? ~sel_seg : sel_seg;
                end
            end

            // Row bit buffer, head at bit 0
            wire               buf_load = init_here | insert_here | use_here;
            wire               buf_gclk;
            reg [ROW_BITS-1:0] buffer;

            dsr_clock_gate u_gate (
                .clk         (clk),
                .enable      (buf_load),
                .test_enable (test_enable),
                .gated_clk   (buf_gclk)
            );

            always @(posedge buf_gclk) begin
                if (init_here)
                    buffer <= {ROW_BITS{1'b0}};
                else
                    buffer <= (use_here ? {2'b00, buffer[ROW_BITS-1:2]} : buffer) |
                              (insert_here ? ins_shifted : {ROW_BITS{1'b0}});
            end

            assign row_pos_flat[15*g +: 15] = pos;
            assign row_rem_flat[15*g +: 15] = rem;
            assign row_count_flat[7*g +: 7] = count;
            assign row_seg[g]               = seg;
            assign row_ready[g]             = ready;
            assign row_credit_ok[g]         = credit <= ROW_BITS - CHUNK_BITS;
            assign row_count_ok[g]          = ~row_active[g] | (count >= 7'd2);
            assign row_head0[g]             = row_active[g] & buffer[0];
            assign row_head1[g]             = row_active[g] & buffer[1];
        end
    endgenerate

    // Take the first bit of each row for layer 0, the second for layer 1
    assign push_bits = {row_head1, row_head0};

    assign push_tb_start   = first_pending;
    assign push_block_last = res_left == 18'd1;
    assign push_bank       = active_bank;

endmodule
