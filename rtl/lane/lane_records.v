// Symbol records and readout requests
module lane_records (
    input              clk,
    input              rst_n,

    input              request_valid,
    input      [7:0]   request_slot,
    input      [3:0]   request_symbol,
    input              reader_busy,
    input              reader_done,

    output             start_hit,
    output             start_miss,
    output     [9:0]   start_word,
    output     [11:0]  start_length,
    output             start_wbank,
    output             start_dmrs,
    output             start_ptrs,

    input              record_push,
    input      [7:0]   record_slot,
    input      [3:0]   record_symbol,
    input      [10:0]  record_start,
    input      [11:0]  record_length,
    input              record_wbank,
    input              record_dmrs,
    input              record_ptrs,

    input              header_valid,
    input              header_bank,
    input              slot_close,
    input      [1:0]   block_held,
    input      [1:0]   block_wbank,

    input              slot_start,
    input              slot_start_bank,
    input              slot_end,
    input              slot_end_bank,
    input              slot_flush,

    output reg         horizon_valid,
    output reg [7:0]   horizon_slot,
    output reg [3:0]   horizon_symbol,
    output             store_empty,
    output             store_full,
    output     [10:0]  head_start,

    output reg         weight_free,
    output reg         overrun
);

    localparam DEPTH = 8;

    reg  [2:0]       head;
    reg  [3:0]       count;
    reg  [DEPTH-1:0] live;
    reg  [DEPTH-1:0] reading;

    wire accept = request_valid & ~reader_busy;

    // Record fields, flattened
    wire [8*DEPTH-1:0]  entry_slot;
    wire [4*DEPTH-1:0]  entry_symbol;
    wire [11*DEPTH-1:0] entry_start;
    wire [12*DEPTH-1:0] entry_length;
    wire [DEPTH-1:0]    entry_wbank;
    wire [DEPTH-1:0]    entry_dmrs;
    wire [DEPTH-1:0]    entry_ptrs;
    wire [DEPTH-1:0]    entry_older;
    wire [DEPTH-1:0]    entry_same;

    wire [2:0] push_index = head + count[2:0];

    genvar g;
    generate
        for (g = 0; g < DEPTH; g = g + 1) begin : g_entry
            reg [7:0]  slot;
            reg [3:0]  symbol;
            reg [10:0] start;
            reg [11:0] length;
            reg        wbank;
            reg        dmrs;
            reg        ptrs;

            always @(posedge clk) begin
                if (record_push & (push_index == g)) begin
                    slot   <= record_slot;
                    symbol <= record_symbol;
                    start  <= record_start;
                    length <= record_length;
                    wbank  <= record_wbank;
                    dmrs   <= record_dmrs;
                    ptrs   <= record_ptrs;
                end
            end

            lane_order u_order (
                .first_slot    (slot),
                .first_symbol  (symbol),
                .second_slot   (request_slot),
                .second_symbol (request_symbol),
                .older         (entry_older[g]),
                .same          (entry_same[g])
            );

            assign entry_slot[8*g +: 8]      = slot;
            assign entry_symbol[4*g +: 4]    = symbol;
            assign entry_start[11*g +: 11]   = start;
            assign entry_length[12*g +: 12]  = length;
            assign entry_wbank[g]            = wbank;
            assign entry_dmrs[g]             = dmrs;
            assign entry_ptrs[g]             = ptrs;
        end
    endgenerate

    // Drop older records, find the requested one
    wire [DEPTH-1:0] drop = live & entry_older;
    wire [DEPTH-1:0] hit  = live & entry_same;

    reg  [9:0]  hit_word;
    reg  [11:0] hit_length;
    reg         hit_wbank;
    reg         hit_dmrs;
    reg         hit_ptrs;
    integer     i;

    always @* begin
        hit_word   = 10'd0;
        hit_length = 12'd0;
        hit_wbank  = 1'b0;
        hit_dmrs   = 1'b0;
        hit_ptrs   = 1'b0;
        for (i = 0; i < DEPTH; i = i + 1) begin
            hit_word   = hit_word | ({10{hit[i]}} & entry_start[11*i +: 10]);
            hit_length = hit_length | ({12{hit[i]}} & entry_length[12*i +: 12]);
            hit_wbank  = hit_wbank | (hit[i] & entry_wbank[i]);
            hit_dmrs   = hit_dmrs | (hit[i] & entry_dmrs[i]);
            hit_ptrs   = hit_ptrs | (hit[i] & entry_ptrs[i]);
        end
    end

    wire any_hit = |hit;

    assign start_hit    = accept & any_hit;
    assign start_miss   = accept & ~any_hit;
    assign start_word   = hit_word;
    assign start_length = hit_length;
    assign start_wbank  = hit_wbank;
    assign start_dmrs   = hit_dmrs;
    assign start_ptrs   = hit_ptrs;

    // Remember the record that is read out
    always @(posedge clk) begin
        if (start_hit)
            reading <= hit;
    end

    // Pass the dead entries at the head
    // A request drops older records wherever they stand and a readout removes the
    // one it read, so dead entries can lie between live ones. The head passes
    // those in front of it a cycle after they die, and frees their window space.
    wire [2*DEPTH-1:0] live_twice  = {live, live} >> head;
    wire [DEPTH-1:0]   live_by_age = live_twice[DEPTH-1:0];
    reg  [3:0]         lead;
    integer            k;

    always @* begin
        lead = DEPTH;
        for (k = DEPTH - 1; k >= 0; k = k - 1) begin
            if (live_by_age[k])
                lead = k;
        end
    end

    // Drop a new record at or before the request taken in its cycle
    // The writer tests its symbol against the previous request only, so a record
    // that it stores in the cycle of a request is tested here. The entry is taken
    // dead and passed like any other, which keeps the compare off the store count.
    wire push_older;
    wire push_same;

    lane_order u_push_order (
        .first_slot    (record_slot),
        .first_symbol  (record_symbol),
        .second_slot   (request_slot),
        .second_symbol (request_symbol),
        .older         (push_older),
        .same          (push_same)
    );

    wire push_kept = record_push & ~(accept & (push_older | push_same));

    wire [3:0]       dead        = (live == {DEPTH{1'b0}}) ? count : lead;
    wire [DEPTH-1:0] push_select = {{(DEPTH-1){1'b0}}, push_kept} << push_index;
    wire [DEPTH-1:0] removed     = ({DEPTH{accept}} & drop) | ({DEPTH{reader_done}} & reading);

    always @(posedge clk) begin
        if (!rst_n) begin
            head  <= 3'd0;
            count <= 4'd0;
            live  <= {DEPTH{1'b0}};
        end else begin
            head  <= head + dead[2:0];
            count <= count - dead + {3'd0, record_push};
            live  <= (live & ~removed) | push_select;
        end
    end

    assign store_empty = count == 4'd0;
    assign store_full  = count == DEPTH;
    assign head_start  = entry_start[11*head +: 11];

    // Remember the latest request
    always @(posedge clk) begin
        if (!rst_n) begin
            horizon_valid <= 1'b0;
        end else if (accept) begin
            horizon_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            horizon_slot   <= request_slot;
            horizon_symbol <= request_symbol;
        end
    end

    // Weight banks
    // A bank is freed once its slot can no longer be written and no record of the
    // slot is held, so a request never frees a bank whose symbols can still be
    // written. The slot can no longer be written once the writer has left it, or
    // once its carrier's next descriptor has been taken (slot_close) and no block
    // of the slot waits in the circular buffer or as a complete symbol in the
    // writer, so a slot whose blocks were discarded or not sent is freed without
    // waiting for a later slot to be written. A slot_end comes from the writer's
    // last slot, which is not the bank's slot once the bank holds a newer header.
    // The ingress fills the banks in turn, so a bank whose header is the newer one
    // waits while the other bank is held.
    reg        newest_bank;
    wire [1:0] bank_valid;
    wire [1:0] bank_done;

    always @(posedge clk) begin
        if (!rst_n)
            newest_bank <= 1'b0;
        else if (header_valid)
            newest_bank <= header_bank;
    end

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_bank
            reg  valid;
            reg  started;
            reg  written;
            reg  closed;

            wire [DEPTH-1:0] bank_records = live & (g ? entry_wbank : ~entry_wbank);
            wire             header_here  = header_valid & (header_bank == g);
            wire [1:0]       held_here    = block_held & (g ? block_wbank : ~block_wbank);
            wire             blocks_left  = (|held_here) | (slot_flush & (slot_end_bank == g));
            wire             younger      = bank_valid[1 - g] & (newest_bank == g);

            // Mark the slot started, and written once the writer has left it
            always @(posedge clk) begin
                if (!rst_n) begin
                    started <= 1'b0;
                    written <= 1'b0;
                end else if (header_here) begin
                    started <= 1'b0;
                    written <= 1'b0;
                end else begin
                    if (slot_start & (slot_start_bank == g))
                        started <= 1'b1;
                    if (slot_end & (slot_end_bank == g) & started)
                        written <= 1'b1;
                end
            end

            // Mark the slot closed once the carrier's next descriptor is taken
            always @(posedge clk) begin
                if (!rst_n)
                    closed <= 1'b0;
                else if (header_here)
                    closed <= 1'b0;
                else if (slot_close)
                    closed <= 1'b1;
            end

            assign bank_done[g] = valid & (written | (closed & ~blocks_left)) & ~(|bank_records) & ~younger;

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                end else if (header_here) begin
                    valid <= 1'b1;
                end else if (bank_done[g]) begin
                    valid <= 1'b0;
                end
            end

            assign bank_valid[g] = valid;
        end
    endgenerate

    // Return a weight bank, one a cycle since the younger bank waits for the other
    always @(posedge clk) begin
        if (!rst_n) begin
            weight_free <= 1'b0;
            overrun     <= 1'b0;
        end else begin
            weight_free <= |bank_done;
            overrun     <= request_valid & reader_busy;
        end
    end

endmodule
