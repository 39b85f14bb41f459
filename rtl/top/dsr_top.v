// Secunda-DSR top level
module dsr_top (
    input          core_clk,
    input          core_rst_n,
    input          ring_clk,
    input          ring_rst_n,
    input          scan_en,
    input          test_mode,
    input  [47:0]  scan_in,
    output [47:0]  scan_out,
    input  [1:0]   sector_id,

    input  [127:0] s_axis_tdata,
    input          s_axis_tvalid,
    output         s_axis_tready,
    input          s_axis_tlast,
    input  [15:0]  s_axis_tkeep,
    output [3:0]   s_axis_carrier_ready,
    output [3:0]   s_axis_weight_ready,

    input  [3:0]   echo_strobe,
    input  [31:0]  echo_slot,
    input  [15:0]  echo_symbol,

    output [255:0] ref_data,
    output [3:0]   ref_valid,
    output [3:0]   ref_first,
    output [3:0]   ref_last,
    output [3:0]   ref_miss,

    input  [7:0]   ring_in_data,
    input          ring_in_frame,
    output [7:0]   ring_out_data,
    output         ring_out_frame
);

    // Synchronize resets
    // The top's own logic, the port registers included, takes the clocked copy of each reset.
    // The ring domain needs no copy that asserts at once, so its second stage is left unread.
    wire core_rst_sync_n;
    wire core_reset_n;
    wire ring_reset_n;

    dsr_reset_sync u_core_reset_sync (
        .clk           (core_clk),
        .rst_async_n   (core_rst_n),
        .rst_sync_n    (core_rst_sync_n),
        .rst_clocked_n (core_reset_n)
    );

    dsr_reset_sync u_ring_reset_sync (
        .clk           (ring_clk),
        .rst_async_n   (ring_rst_n),
        .rst_sync_n    (),
        .rst_clocked_n (ring_reset_n)
    );

    // Register one reset copy per partition
    // These flops stay off the scan chains, like the synchronizers. They copy the second stage,
    // so the partitions enter reset at the same edge as the top and leave it one edge later.
    reg       encoder_rst_n;
    reg [3:0] lane_rst_n;

    always @(posedge core_clk) begin
        encoder_rst_n <= core_rst_sync_n;
        lane_rst_n <= {4{core_rst_sync_n}};
    end

    // Ingress and descriptor queue
    wire         enc_job_valid;
    wire [63:0]  enc_job_data;
    wire         enc_tb_valid;
    wire [127:0] enc_tb_data;
    wire         enc_tb_last;
    wire         side_valid;
    wire         side_ready;
    wire [1:0]   side_lane;
    wire [1:0]   side_kind;
    wire [8:0]   side_addr;
    wire [127:0] side_data;
    wire         drop_pulse;
    wire [3:0]   sensing_on;
    wire [3:0]   bank_free;
    wire [3:0]   weight_free;
    wire         job_free;

    wire         descriptor_seen;
    wire         descriptor_header;
    wire         descriptor_payload;
    wire         weight_taken;
    wire         weight_bank;
    wire [1:0]   load_carrier;
    wire [95:0]  load_beat;
    wire [3:0]   derived;
    wire [1:0]   select_carrier;
    wire [6:0]   select_cb;
    wire [53:0]  job_data;
    wire [114:0] descriptor_word0;
    wire [62:0]  descriptor_word1;

    dsr_axis_ingress u_ingress (
        .clk                  (core_clk),
        .rst_n                (core_reset_n),
        .s_axis_tdata         (s_axis_tdata),
        .s_axis_tvalid        (s_axis_tvalid),
        .s_axis_tlast         (s_axis_tlast),
        .s_axis_tkeep         (s_axis_tkeep),
        .s_axis_tready        (s_axis_tready),
        .s_axis_carrier_ready (s_axis_carrier_ready),
        .s_axis_weight_ready  (s_axis_weight_ready),
        .sensing_on           (sensing_on),
        .bank_free            (bank_free),
        .weight_free          (weight_free),
        .enc_job_free         (job_free),
        .enc_job_valid        (enc_job_valid),
        .enc_job_data         (enc_job_data),
        .enc_tb_valid         (enc_tb_valid),
        .enc_tb_data          (enc_tb_data),
        .enc_tb_last          (enc_tb_last),
        .side_valid           (side_valid),
        .side_lane            (side_lane),
        .side_kind            (side_kind),
        .side_addr            (side_addr),
        .side_data            (side_data),
        .side_ready           (side_ready),
        .drop_pulse           (drop_pulse),
        .descriptor_seen      (descriptor_seen),
        .descriptor_header    (descriptor_header),
        .descriptor_payload   (descriptor_payload),
        .weight_taken         (weight_taken),
        .weight_bank          (weight_bank),
        .load_carrier         (load_carrier),
        .load_beat            (load_beat),
        .derived              (derived),
        .select_carrier       (select_carrier),
        .select_cb            (select_cb),
        .job_data             (job_data),
        .descriptor_word0     (descriptor_word0),
        .descriptor_word1     (descriptor_word1)
    );

    dsr_desc_queue u_desc_queue (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .descriptor_seen    (descriptor_seen),
        .descriptor_header  (descriptor_header),
        .descriptor_payload (descriptor_payload),
        .weight_taken       (weight_taken),
        .weight_bank        (weight_bank),
        .load_carrier       (load_carrier),
        .load_beat          (load_beat),
        .derived            (derived),
        .select_carrier     (select_carrier),
        .select_cb          (select_cb),
        .job_data           (job_data),
        .descriptor_word0   (descriptor_word0),
        .descriptor_word1   (descriptor_word1)
    );

    // Encode code blocks
    wire         enc_job_free;
    wire         enc_job_busy;
    wire         enc_cw_valid;
    wire [127:0] enc_cw_data;
    wire [7:0]   enc_cw_addr;
    wire [1:0]   enc_cw_lane;
    wire         enc_cw_last;

    dsr_encoder u_encoder (
        .core_clk      (core_clk),
        .core_rst_n    (encoder_rst_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[15:8]),
        .scan_out      (scan_out[15:8]),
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

    // Broadcast words to the lanes
    wire [3:0]   lw_valid;
    wire [1:0]   west_kind;
    wire [8:0]   west_addr;
    wire         west_last;
    wire [127:0] west_data;
    wire [1:0]   east_kind;
    wire [8:0]   east_addr;
    wire         east_last;
    wire [127:0] east_data;
    wire [3:0]   lw_bank_free;
    wire [3:0]   lw_weight_free;
    wire         coded_word;

    dsr_lane_bus u_lane_bus (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .enc_cw_valid     (enc_cw_valid),
        .enc_cw_data      (enc_cw_data),
        .enc_cw_addr      (enc_cw_addr),
        .enc_cw_lane      (enc_cw_lane),
        .enc_cw_last      (enc_cw_last),
        .side_valid       (side_valid),
        .side_ready       (side_ready),
        .side_lane        (side_lane),
        .side_kind        (side_kind),
        .side_addr        (side_addr),
        .side_data        (side_data),
        .enc_job_free     (enc_job_free),
        .lane_bank_free   (lw_bank_free),
        .lane_weight_free (lw_weight_free),
        .job_free         (job_free),
        .bank_free        (bank_free),
        .weight_free      (weight_free),
        .coded_word       (coded_word),
        .lw_valid         (lw_valid),
        .west_kind        (west_kind),
        .west_addr        (west_addr),
        .west_last        (west_last),
        .west_data        (west_data),
        .east_kind        (east_kind),
        .east_addr        (east_addr),
        .east_last        (east_last),
        .east_data        (east_data)
    );

    // Time the echo strobes
    wire [3:0]  rd_valid;
    wire [31:0] rd_slot;
    wire [15:0] rd_symbol;

    dsr_echo_timing u_echo_timing (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .echo_strobe (echo_strobe),
        .echo_slot   (echo_slot),
        .echo_symbol (echo_symbol),
        .rd_valid    (rd_valid),
        .rd_slot     (rd_slot),
        .rd_symbol   (rd_symbol)
    );

    // Place one lane on each carrier
    // Lanes 0 and 2 form the west column and lanes 1 and 3 the east column.
    wire [3:0]   re_valid;
    wire [3:0]   re_first;
    wire [3:0]   re_last;
    wire [3:0]   re_miss;
    wire [3:0]   re_overrun;
    wire [255:0] re_data;

    dsr_lane u_lane0 (
        .core_clk       (core_clk),
        .core_rst_n     (lane_rst_n[0]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[23:16]),
        .scan_out       (scan_out[23:16]),
        .lw_valid       (lw_valid[0]),
        .lw_kind        (west_kind),
        .lw_addr        (west_addr),
        .lw_last        (west_last),
        .lw_data        (west_data),
        .lw_bank_free   (lw_bank_free[0]),
        .lw_weight_free (lw_weight_free[0]),
        .rd_valid       (rd_valid[0]),
        .rd_slot        (rd_slot[7:0]),
        .rd_symbol      (rd_symbol[3:0]),
        .re_valid       (re_valid[0]),
        .re_first       (re_first[0]),
        .re_last        (re_last[0]),
        .re_miss        (re_miss[0]),
        .re_overrun     (re_overrun[0]),
        .re_data        (re_data[63:0])
    );

    dsr_lane u_lane1 (
        .core_clk       (core_clk),
        .core_rst_n     (lane_rst_n[1]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[31:24]),
        .scan_out       (scan_out[31:24]),
        .lw_valid       (lw_valid[1]),
        .lw_kind        (east_kind),
        .lw_addr        (east_addr),
        .lw_last        (east_last),
        .lw_data        (east_data),
        .lw_bank_free   (lw_bank_free[1]),
        .lw_weight_free (lw_weight_free[1]),
        .rd_valid       (rd_valid[1]),
        .rd_slot        (rd_slot[15:8]),
        .rd_symbol      (rd_symbol[7:4]),
        .re_valid       (re_valid[1]),
        .re_first       (re_first[1]),
        .re_last        (re_last[1]),
        .re_miss        (re_miss[1]),
        .re_overrun     (re_overrun[1]),
        .re_data        (re_data[127:64])
    );

    dsr_lane u_lane2 (
        .core_clk       (core_clk),
        .core_rst_n     (lane_rst_n[2]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[39:32]),
        .scan_out       (scan_out[39:32]),
        .lw_valid       (lw_valid[2]),
        .lw_kind        (west_kind),
        .lw_addr        (west_addr),
        .lw_last        (west_last),
        .lw_data        (west_data),
        .lw_bank_free   (lw_bank_free[2]),
        .lw_weight_free (lw_weight_free[2]),
        .rd_valid       (rd_valid[2]),
        .rd_slot        (rd_slot[23:16]),
        .rd_symbol      (rd_symbol[11:8]),
        .re_valid       (re_valid[2]),
        .re_first       (re_first[2]),
        .re_last        (re_last[2]),
        .re_miss        (re_miss[2]),
        .re_overrun     (re_overrun[2]),
        .re_data        (re_data[191:128])
    );

    dsr_lane u_lane3 (
        .core_clk       (core_clk),
        .core_rst_n     (lane_rst_n[3]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[47:40]),
        .scan_out       (scan_out[47:40]),
        .lw_valid       (lw_valid[3]),
        .lw_kind        (east_kind),
        .lw_addr        (east_addr),
        .lw_last        (east_last),
        .lw_data        (east_data),
        .lw_bank_free   (lw_bank_free[3]),
        .lw_weight_free (lw_weight_free[3]),
        .rd_valid       (rd_valid[3]),
        .rd_slot        (rd_slot[31:24]),
        .rd_symbol      (rd_symbol[15:12]),
        .re_valid       (re_valid[3]),
        .re_first       (re_first[3]),
        .re_last        (re_last[3]),
        .re_miss        (re_miss[3]),
        .re_overrun     (re_overrun[3]),
        .re_data        (re_data[255:192])
    );

    // Register the output bus
    dsr_ref_out u_ref_out (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .re_valid  (re_valid),
        .re_first  (re_first),
        .re_last   (re_last),
        .re_miss   (re_miss),
        .re_data   (re_data),
        .ref_valid (ref_valid),
        .ref_first (ref_first),
        .ref_last  (ref_last),
        .ref_miss  (ref_miss),
        .ref_data  (ref_data)
    );

    // Count status events
    wire        ring_req;
    wire [3:0]  ring_control;
    wire [10:0] ring_clear;
    wire        core_ack;
    wire [31:0] snap_miss;
    wire [31:0] snap_overrun;
    wire [31:0] snap_drop;
    wire [24:0] snap_enc_words;
    wire [31:0] snap_enc_cycles;

    dsr_status u_status (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .re_miss         (re_miss),
        .re_overrun      (re_overrun),
        .drop_pulse      (drop_pulse),
        .coded_word      (coded_word),
        .enc_job_busy    (enc_job_busy),
        .ring_req        (ring_req),
        .ring_control    (ring_control),
        .ring_clear      (ring_clear),
        .core_ack        (core_ack),
        .sensing_on      (sensing_on),
        .snap_miss       (snap_miss),
        .snap_overrun    (snap_overrun),
        .snap_drop       (snap_drop),
        .snap_enc_words  (snap_enc_words),
        .snap_enc_cycles (snap_enc_cycles)
    );

    // Serve the register ring
    dsr_ring_node u_ring_node (
        .clk             (ring_clk),
        .rst_n           (ring_reset_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .sector_id       (sector_id),
        .ring_in_data    (ring_in_data),
        .ring_in_frame   (ring_in_frame),
        .ring_out_data   (ring_out_data),
        .ring_out_frame  (ring_out_frame),
        .ring_req        (ring_req),
        .ring_control    (ring_control),
        .ring_clear      (ring_clear),
        .core_ack        (core_ack),
        .snap_miss       (snap_miss),
        .snap_overrun    (snap_overrun),
        .snap_drop       (snap_drop),
        .snap_enc_words  (snap_enc_words),
        .snap_enc_cycles (snap_enc_cycles)
    );

    // Tie the top chains until layout stitches them
    assign scan_out[7:0] = 8'b0;

endmodule
