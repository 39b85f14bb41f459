// Carrier lane partition
module dsr_lane (
    input          core_clk,
    input          core_rst_n,
    input          scan_en,
    input          test_mode,
    input  [7:0]   scan_in,
    output [7:0]   scan_out,

    input          lw_valid,
    input  [1:0]   lw_kind,
    input  [8:0]   lw_addr,
    input          lw_last,
    input  [127:0] lw_data,
    output         lw_bank_free,
    output         lw_weight_free,

    input          rd_valid,
    input  [7:0]   rd_slot,
    input  [3:0]   rd_symbol,

    output         re_valid,
    output         re_first,
    output         re_last,
    output         re_miss,
    output         re_overrun,
    output [63:0]  re_data
);

    // A header word with address bit 0 set carries no weights: it closes the
    // carrier's slots, because the ingress has taken the carrier's next descriptor.
    localparam KIND_WEIGHT = 2'd2;
    localparam KIND_HEADER = 2'd3;

    wire clk         = core_clk;
    wire rst_n       = core_rst_n;
    wire test_enable = scan_en | test_mode;

    // Chains are stitched in layout
    assign scan_out = 8'd0;

    // Register the bus
    reg         bus_valid;
    reg [1:0]   bus_kind;
    reg [8:0]   bus_addr;
    reg         bus_last;
    reg [127:0] bus_data;

    always @(posedge clk) begin
        if (!rst_n)
            bus_valid <= 1'b0;
        else
            bus_valid <= lw_valid;
    end

    always @(posedge clk) begin
        bus_kind <= lw_kind;
        bus_addr <= lw_addr;
        bus_last <= lw_last;
        bus_data <= lw_data;
    end

    // Register the readout request
    reg       request_valid;
    reg [7:0] request_slot;
    reg [3:0] request_symbol;

    always @(posedge clk) begin
        if (!rst_n)
            request_valid <= 1'b0;
        else
            request_valid <= rd_valid;
    end

    always @(posedge clk) begin
        request_slot   <= rd_slot;
        request_symbol <= rd_symbol;
    end

    // Circular buffer
    wire [127:0] cbuf_data0;
    wire [127:0] cbuf_data1;
    wire [114:0] desc0_bank0;
    wire [114:0] desc0_bank1;
    wire [62:0]  desc1_bank0;
    wire [62:0]  desc1_bank1;
    wire [1:0]   desc_present;
    wire [1:0]   bank_ready;
    wire [1:0]   bank_in_use;
    wire         cbuf_read_enable;
    wire         cbuf_read_bank;
    wire [7:0]   cbuf_read_address;
    wire         block_start;
    wire         block_bank;
    wire         block_tb_first;
    wire         block_free;
    wire         block_free_bank;

    lane_cbuf u_cbuf (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (test_enable),
        .bus_valid        (bus_valid),
        .bus_kind         (bus_kind),
        .bus_addr         (bus_addr[7:0]),
        .bus_last         (bus_last),
        .bus_data         (bus_data),
        .read_enable      (cbuf_read_enable),
        .read_bank        (cbuf_read_bank),
        .read_address     (cbuf_read_address),
        .read_data0       (cbuf_data0),
        .read_data1       (cbuf_data1),
        .block_start      (block_start),
        .block_start_bank (block_bank),
        .block_free       (block_free),
        .block_free_bank  (block_free_bank),
        .desc0_bank0      (desc0_bank0),
        .desc0_bank1      (desc0_bank1),
        .desc1_bank0      (desc1_bank0),
        .desc1_bank1      (desc1_bank1),
        .desc_present     (desc_present),
        .bank_ready       (bank_ready),
        .bank_in_use      (bank_in_use),
        .bank_free        (lw_bank_free)
    );

    // Bit selection and scrambling
    wire        window_ready;
    wire        scramble_ready;
    wire        select_push;
    wire [15:0] select_bits;
    wire        select_tb_start;
    wire        select_block_last;
    wire        select_bank;
    wire [15:0] scrambled_bits;
    wire [1:0]  active_qm;

    lane_select u_select (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (test_enable),
        .desc0_bank0     (desc0_bank0),
        .desc0_bank1     (desc0_bank1),
        .desc_present    (desc_present),
        .bank_ready      (bank_ready),
        .bank_in_use     (bank_in_use),
        .read_enable     (cbuf_read_enable),
        .read_bank       (cbuf_read_bank),
        .read_address    (cbuf_read_address),
        .read_data0      (cbuf_data0),
        .read_data1      (cbuf_data1),
        .block_start     (block_start),
        .block_bank      (block_bank),
        .block_tb_first  (block_tb_first),
        .qm              (active_qm),
        .out_ready       (window_ready),
        .scramble_ready  (scramble_ready),
        .push            (select_push),
        .push_bits       (select_bits),
        .push_tb_start   (select_tb_start),
        .push_block_last (select_block_last),
        .push_bank       (select_bank)
    );

    wire [114:0] block_desc = block_bank ? desc0_bank1 : desc0_bank0;

    lane_scramble u_scramble (
        .clk            (clk),
        .rst_n          (rst_n),
        .load           (block_start & block_tb_first),
        .c_init         (block_desc[114:84]),
        .qm_code        (active_qm),
        .ready          (scramble_ready),
        .step           (select_push),
        .raw_bits       (select_bits),
        .scrambled_bits (scrambled_bits)
    );

    // Window and records
    wire        horizon_valid;
    wire [7:0]  horizon_slot;
    wire [3:0]  horizon_symbol;
    wire        store_empty;
    wire        store_full;
    wire [10:0] head_start;
    wire        record_push;
    wire [7:0]  record_slot;
    wire [3:0]  record_symbol;
    wire [10:0] record_start;
    wire [11:0] record_length;
    wire        record_wbank;
    wire        record_dmrs;
    wire        record_ptrs;
    wire        slot_start;
    wire        slot_start_bank;
    wire        slot_end;
    wire        slot_end_bank;
    wire        slot_flush;
    wire        alloc_write;
    wire        alloc_bank;
    wire [8:0]  alloc_start_prb;
    wire        alloc_ptrs_k;
    wire [1:0]  alloc_ptrs_rb;
    wire [3:0]  alloc_prg_shift;
    wire [1:0]  alloc_qm;
    wire        window_read_enable;
    wire [9:0]  window_read_word;
    wire [63:0] window_data;

    lane_window u_window (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (test_enable),
        .in_valid        (select_push),
        .in_bits         (scrambled_bits),
        .in_tb_start     (select_tb_start),
        .in_block_last   (select_block_last),
        .in_bank         (select_bank),
        .in_ready        (window_ready),
        .desc0_bank0     (desc0_bank0),
        .desc0_bank1     (desc0_bank1),
        .desc1_bank0     (desc1_bank0),
        .desc1_bank1     (desc1_bank1),
        .block_free      (block_free),
        .block_free_bank (block_free_bank),
        .alloc_write     (alloc_write),
        .alloc_bank      (alloc_bank),
        .alloc_start_prb (alloc_start_prb),
        .alloc_ptrs_k    (alloc_ptrs_k),
        .alloc_ptrs_rb   (alloc_ptrs_rb),
        .alloc_prg_shift (alloc_prg_shift),
        .alloc_qm        (alloc_qm),
        .horizon_valid   (horizon_valid),
        .horizon_slot    (horizon_slot),
        .horizon_symbol  (horizon_symbol),
        .store_empty     (store_empty),
        .store_full      (store_full),
        .head_start      (head_start),
        .record_push     (record_push),
        .record_slot     (record_slot),
        .record_symbol   (record_symbol),
        .record_start    (record_start),
        .record_length   (record_length),
        .record_wbank    (record_wbank),
        .record_dmrs     (record_dmrs),
        .record_ptrs     (record_ptrs),
        .slot_start      (slot_start),
        .slot_start_bank (slot_start_bank),
        .slot_end        (slot_end),
        .slot_end_bank   (slot_end_bank),
        .slot_flush      (slot_flush),
        .read_enable     (window_read_enable),
        .read_word       (window_read_word),
        .read_data       (window_data)
    );

    wire        reader_busy;
    wire        reader_done;
    wire        start_hit;
    wire        start_miss;
    wire [9:0]  start_word;
    wire [11:0] start_length;
    wire        start_wbank;
    wire        start_dmrs;
    wire        start_ptrs;

    lane_records u_records (
        .clk            (clk),
        .rst_n          (rst_n),
        .request_valid  (request_valid),
        .request_slot   (request_slot),
        .request_symbol (request_symbol),
        .reader_busy    (reader_busy),
        .reader_done    (reader_done),
        .start_hit      (start_hit),
        .start_miss     (start_miss),
        .start_word     (start_word),
        .start_length   (start_length),
        .start_wbank    (start_wbank),
        .start_dmrs     (start_dmrs),
        .start_ptrs     (start_ptrs),
        .record_push    (record_push),
        .record_slot    (record_slot),
        .record_symbol  (record_symbol),
        .record_start   (record_start),
        .record_length  (record_length),
        .record_wbank   (record_wbank),
        .record_dmrs    (record_dmrs),
        .record_ptrs    (record_ptrs),
        .header_valid   (bus_valid & (bus_kind == KIND_HEADER) & ~bus_addr[0]),
        .header_bank    (bus_addr[8]),
        .slot_close     (bus_valid & (bus_kind == KIND_HEADER) & bus_addr[0]),
        .block_held     (desc_present),
        .block_wbank    ({desc0_bank1[83], desc0_bank0[83]}),
        .slot_start     (slot_start),
        .slot_start_bank (slot_start_bank),
        .slot_end       (slot_end),
        .slot_end_bank  (slot_end_bank),
        .slot_flush     (slot_flush),
        .horizon_valid  (horizon_valid),
        .horizon_slot   (horizon_slot),
        .horizon_symbol (horizon_symbol),
        .store_empty    (store_empty),
        .store_full     (store_full),
        .head_start     (head_start),
        .weight_free    (lw_weight_free),
        .overrun        (re_overrun)
    );

    // Readout
    wire        weight_read_enable;
    wire        weight_read_bank;
    wire [7:0]  weight_read_address;
    wire        weight_capture;
    wire        weight_capture_bank;
    wire        flag_valid;
    wire        flag_first;
    wire        flag_last;
    wire        flag_miss;
    wire [1:0]  flag_lane;
    wire [1:0]  flag_qm;

    lane_readout u_readout (
        .clk             (clk),
        .rst_n           (rst_n),
        .start_hit       (start_hit),
        .start_miss      (start_miss),
        .start_word      (start_word),
        .start_length    (start_length),
        .start_wbank     (start_wbank),
        .start_dmrs      (start_dmrs),
        .start_ptrs      (start_ptrs),
        .alloc_write     (alloc_write),
        .alloc_bank      (alloc_bank),
        .alloc_start_prb (alloc_start_prb),
        .alloc_ptrs_k    (alloc_ptrs_k),
        .alloc_ptrs_rb   (alloc_ptrs_rb),
        .alloc_prg_shift (alloc_prg_shift),
        .alloc_qm        (alloc_qm),
        .busy            (reader_busy),
        .done            (reader_done),
        .read_enable     (window_read_enable),
        .read_word       (window_read_word),
        .weight_enable   (weight_read_enable),
        .weight_bank     (weight_read_bank),
        .weight_address  (weight_read_address),
        .weight_capture      (weight_capture),
        .weight_capture_bank (weight_capture_bank),
        .out_valid       (flag_valid),
        .out_first       (flag_first),
        .out_last        (flag_last),
        .out_miss        (flag_miss),
        .out_lane        (flag_lane),
        .out_qm          (flag_qm)
    );

    // Mapping and precoding
    wire        mapped_valid;
    wire        mapped_first;
    wire        mapped_last;
    wire        mapped_miss;
    wire [15:0] layer0_i;
    wire [15:0] layer0_q;
    wire [16:0] layer0_sum;
    wire [15:0] layer1_i;
    wire [15:0] layer1_q;
    wire [16:0] layer1_sum;

    lane_map u_map (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .word        (window_data),
        .in_valid    (flag_valid),
        .in_first    (flag_first),
        .in_last     (flag_last),
        .in_miss     (flag_miss),
        .in_lane     (flag_lane),
        .in_qm       (flag_qm),
        .out_valid   (mapped_valid),
        .out_first   (mapped_first),
        .out_last    (mapped_last),
        .out_miss    (mapped_miss),
        .layer0_i    (layer0_i),
        .layer0_q    (layer0_q),
        .layer0_sum  (layer0_sum),
        .layer1_i    (layer1_i),
        .layer1_q    (layer1_q),
        .layer1_sum  (layer1_sum)
    );

    lane_precode u_precode (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .write_enable  (bus_valid & (bus_kind == KIND_WEIGHT)),
        .write_bank    (bus_addr[8]),
        .write_address (bus_addr[7:0]),
        .write_data    (bus_data),
        .read_enable   (weight_read_enable),
        .read_bank     (weight_read_bank),
        .read_address  (weight_read_address),
        .read_capture      (weight_capture),
        .read_capture_bank (weight_capture_bank),
        .in_valid      (mapped_valid),
        .in_first      (mapped_first),
        .in_last       (mapped_last),
        .in_miss       (mapped_miss),
        .layer0_i      (layer0_i),
        .layer0_q      (layer0_q),
        .layer0_sum    (layer0_sum),
        .layer1_i      (layer1_i),
        .layer1_q      (layer1_q),
        .layer1_sum    (layer1_sum),
        .weight_step   (flag_valid),
        .re_valid      (re_valid),
        .re_first      (re_first),
        .re_last       (re_last),
        .re_miss       (re_miss),
        .re_data       (re_data)
    );

endmodule
