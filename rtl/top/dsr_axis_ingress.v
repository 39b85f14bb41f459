// AXI4-Stream ingress and message router
module dsr_axis_ingress (
    input              clk,
    input              rst_n,

    // stream
    input      [127:0] s_axis_tdata,
    input              s_axis_tvalid,
    input              s_axis_tlast,
    input      [15:0]  s_axis_tkeep,
    output             s_axis_tready,
    output     [3:0]   s_axis_carrier_ready,
    output     [3:0]   s_axis_weight_ready,

    // control and credit returns
    input      [3:0]   sensing_on,
    input      [3:0]   bank_free,
    input      [3:0]   weight_free,
    input              enc_job_free,

    // encoder jobs and payload
    output reg         enc_job_valid,
    output     [63:0]  enc_job_data,
    output reg         enc_tb_valid,
    output reg [127:0] enc_tb_data,
    output reg         enc_tb_last,

    // lane-bus words other than coded words
    output reg         side_valid,
    output reg [1:0]   side_lane,
    output reg [1:0]   side_kind,
    output reg [8:0]   side_addr,
    output reg [127:0] side_data,
    input              side_ready,

    output reg         drop_pulse,

    // descriptor queue
    output reg         descriptor_seen,
    output reg         descriptor_header,
    output reg         descriptor_payload,
    output             weight_taken,
    output             weight_bank,
    output     [1:0]   load_carrier,
    output     [95:0]  load_beat,
    input      [3:0]   derived,
    output     [1:0]   select_carrier,
    output     [6:0]   select_cb,
    input      [53:0]  job_data,
    input      [114:0] descriptor_word0,
    input      [62:0]  descriptor_word1
);

    localparam MODE_DROP       = 3'd0;
    localparam MODE_IDLE       = 3'd1;
    localparam MODE_SEGMENT    = 3'd2;
    localparam MODE_WORD1      = 3'd3;
    localparam MODE_PAYLOAD    = 3'd4;
    localparam MODE_WEIGHT     = 3'd5;
    localparam MODE_DESCRIPTOR = 3'd6;
    localparam MODE_SKIP       = 3'd7;

    localparam TYPE_SEGMENT    = 4'd1;
    localparam TYPE_DESCRIPTOR = 4'd2;
    localparam TYPE_WEIGHTS    = 4'd3;

    integer i;
    integer j;

    // Drive the ready outputs from their registers
    reg        ready;
    reg [3:0]  carrier_ready;
    reg [3:0]  weight_ready;

    assign s_axis_tready        = ready;
    assign s_axis_carrier_ready = carrier_ready;
    assign s_axis_weight_ready  = weight_ready;

    // Pin registers, loaded every cycle
    reg [127:0] in_data;
    reg         in_valid_pin;
    reg         in_last;

    always @(posedge clk) begin
        in_data      <= s_axis_tdata;
        in_valid_pin <= s_axis_tvalid;
        in_last      <= s_axis_tlast;
    end

    // Qualify the beat with the ready that the sender saw
    reg  in_ready;
    reg  in_start;
    wire in_valid  = in_valid_pin & in_ready;
    wire in_header = in_valid & in_start;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_ready <= 1'b0;
            in_start <= 1'b0;
        end else begin
            in_ready <= ready;
            if (in_valid) begin
                in_start <= in_last;
            end
        end
    end

    // Beat FIFO
    reg [128:0] fifo_entry [0:3];
    reg [1:0]   write_pointer;
    reg [1:0]   read_pointer;
    reg [2:0]   fifo_count;
    reg         pop;

    wire         head_valid   = (fifo_count != 3'd0);
    wire [127:0] head_data    = fifo_entry[read_pointer][127:0];
    wire [2:0]   fifo_count_next = fifo_count + {2'd0, in_valid} - {2'd0, pop};

    // Keep the head's type, carrier, last flag and code-block index in flops, looked up a cycle
    // ahead, to take the FIFO read multiplexer off the decision and selection paths.
    reg          head_last;
    reg  [3:0]   head_type;
    reg  [1:0]   head_carrier;
    reg  [6:0]   head_cb;
    wire [1:0]   second_pointer = read_pointer + 2'd1;
    wire [13:0]  fields_second  = {fifo_entry[second_pointer][22:16], fifo_entry[second_pointer][128],
                                   fifo_entry[second_pointer][5:0]};
    wire [13:0]  fields_in      = {in_data[22:16], in_last, in_data[5:0]};
    wire [13:0]  fields_stay    = head_valid ? {head_cb, head_last, head_carrier, head_type} : fields_in;
    wire [13:0]  fields_pop     = (fifo_count >= 3'd2) ? fields_second : fields_in;

    always @(posedge clk) begin
        {head_cb, head_last, head_carrier, head_type} <= pop ? fields_pop : fields_stay;
    end

    always @(posedge clk) begin
        if (in_valid) begin
            fifo_entry[write_pointer] <= {in_last, in_data};
        end
    end

    // Ready leaves room for the beats already on their way
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            fifo_count    <= 3'd0;
            ready         <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {1'b0, in_valid};
            read_pointer  <= read_pointer + {1'b0, pop};
            fifo_count    <= fifo_count_next;
            ready         <= (fifo_count_next + {2'd0, ready}) <= 3'd3;
        end
    end

    // Message state
    reg [2:0] mode;
    reg [2:0] mode_next;
    reg [1:0] message_carrier;
    reg       message_bank;
    reg [7:0] weight_address;
    reg [3:0] seen;
    reg [3:0] next_bank;
    reg [1:0] bank_credit   [0:3];
    reg [1:0] weight_credit [0:3];
    reg [1:0] info_credit;

    // Actions of this cycle
    reg       take_segment;
    reg       take_weight;
    reg       discard;
    reg       drop_now;
    reg       latch_message;
    reg       side_load;
    reg       tb_load;
    reg       seen_set;
    reg       seen_clear;

    // Slot closes that wait for the side word register
    // A taken descriptor tells the carrier's lane that no block of an earlier slot
    // can follow. The close goes ahead of the carrier's next weight header and
    // segment, so that it never reaches a slot that came after the descriptor.
    reg [3:0] close_pending;
    wire      close_here = close_pending[head_carrier];

    // Hold a segment header a cycle in MODE_SEGMENT, so that the queue's selection, which
    // follows the head of the FIFO through two register stages, has settled on it
    reg  segment_settled;
    wire side_free     = !side_valid || side_ready;

    // A discarded segment or weight message closes its carrier until the next descriptor.
    // The lane and the encoder take a slot's blocks in order with no index, so the rest of
    // the slot must not follow a gap.
    wire carrier_open  = sensing_on[head_carrier] && seen[head_carrier];
    wire segment_grant = segment_settled && derived[message_carrier] && (bank_credit[message_carrier] != 2'd0)
                         && (info_credit != 2'd0) && side_free && !close_pending[message_carrier];

    always @(*) begin
        pop                = 1'b0;
        take_segment       = 1'b0;
        take_weight        = 1'b0;
        discard            = 1'b0;
        drop_now           = 1'b0;
        latch_message      = 1'b0;
        side_load          = 1'b0;
        tb_load            = 1'b0;
        seen_set           = 1'b0;
        seen_clear         = 1'b0;
        descriptor_seen    = 1'b0;
        descriptor_header  = 1'b0;
        descriptor_payload = 1'b0;
        mode_next          = mode;
        case (mode)
            MODE_IDLE: begin
                if (head_valid) begin
                    if (head_type == TYPE_SEGMENT) begin
                        if (!carrier_open || head_last) begin
                            discard    = 1'b1;
                            seen_clear = 1'b1;
                        end else begin
                            latch_message = 1'b1;
                            mode_next     = MODE_SEGMENT;
                        end
                    end else if (head_type == TYPE_WEIGHTS) begin
                        if (!carrier_open) begin
                            discard    = 1'b1;
                            seen_clear = 1'b1;
                        end else if (weight_credit[head_carrier] != 2'd0 && side_free && !close_here) begin
                            take_weight   = 1'b1;
                            latch_message = 1'b1;
                            side_load     = 1'b1;
                            pop           = 1'b1;
                            mode_next     = head_last ? MODE_IDLE : MODE_WEIGHT;
                        end
                    end else if (head_type == TYPE_DESCRIPTOR) begin
                        descriptor_seen = 1'b1;
                        if (!sensing_on[head_carrier] || head_last) begin
                            discard    = 1'b1;
                            seen_clear = 1'b1;
                        end else begin
                            descriptor_header = 1'b1;
                            latch_message     = 1'b1;
                            pop               = 1'b1;
                            mode_next         = MODE_DESCRIPTOR;
                        end
                    end else begin
                        discard = 1'b1;
                    end
                    if (discard) begin
                        pop       = 1'b1;
                        drop_now  = head_last;
                        mode_next = head_last ? MODE_IDLE : MODE_DROP;
                    end
                end
            end
            MODE_SEGMENT: begin
                if (segment_grant) begin
                    side_load   = 1'b1;
                    mode_next   = MODE_WORD1;
                end
            end
            MODE_WORD1: begin
                // Hold the header until its first payload beat is queued, so that the job
                // leads that beat by exactly one cycle.
                if (side_free && fifo_count >= 3'd2) begin
                    side_load    = 1'b1;
                    take_segment = 1'b1;
                    pop          = 1'b1;
                    mode_next    = MODE_PAYLOAD;
                end
            end
            MODE_PAYLOAD: begin
                if (head_valid) begin
                    tb_load   = 1'b1;
                    pop       = 1'b1;
                    mode_next = head_last ? MODE_IDLE : MODE_PAYLOAD;
                end
            end
            MODE_WEIGHT: begin
                if (head_valid && side_free) begin
                    side_load   = 1'b1;
                    pop         = 1'b1;
                    mode_next   = head_last ? MODE_IDLE : MODE_WEIGHT;
                end
            end
            MODE_DESCRIPTOR: begin
                if (head_valid) begin
                    descriptor_payload = 1'b1;
                    seen_set           = 1'b1;
                    pop                = 1'b1;
                    mode_next          = head_last ? MODE_IDLE : MODE_SKIP;
                end
            end
            MODE_SKIP: begin
                if (head_valid) begin
                    pop       = 1'b1;
                    mode_next = head_last ? MODE_IDLE : MODE_SKIP;
                end
            end
            default: begin
                if (head_valid) begin
                    pop       = 1'b1;
                    drop_now  = head_last;
                    mode_next = head_last ? MODE_IDLE : MODE_DROP;
                end
            end
        endcase
    end

    assign weight_taken   = take_weight;
    assign weight_bank    = next_bank[head_carrier];
    assign load_carrier   = (mode == MODE_IDLE) ? head_carrier : message_carrier;
    assign load_beat      = head_data[95:0];
    // Select by the segment header at the head, which the queue registers ahead of its use
    assign select_carrier = head_carrier;
    assign select_cb      = head_cb;

    // Mode and message registers
    always @(posedge clk) begin
        if (!rst_n) begin
            mode            <= MODE_DROP;
            segment_settled <= 1'b0;
            message_carrier <= 2'd0;
            seen            <= 4'd0;
            next_bank       <= 4'd0;
            drop_pulse      <= 1'b0;
        end else begin
            mode            <= mode_next;
            segment_settled <= (mode == MODE_SEGMENT);
            drop_pulse      <= drop_now;
            if (latch_message) begin
                message_carrier <= head_carrier;
            end
            if (seen_set) begin
                seen[message_carrier] <= 1'b1;
            end
            if (seen_clear) begin
                seen[head_carrier] <= 1'b0;
            end
            if (take_weight) begin
                next_bank[head_carrier] <= !next_bank[head_carrier];
            end
        end
    end

    always @(posedge clk) begin
        if (latch_message) begin
            message_bank   <= next_bank[head_carrier];
            weight_address <= head_data[27:20];
        end else if (side_load && mode == MODE_WEIGHT) begin
            weight_address <= weight_address + 8'd1;
        end
    end

    // Send a waiting slot close when no other side word is loaded, and not between
    // the words of a segment's descriptor or of a weight message, which it would delay.
    // A close carries no data, as a header word with address bit 0 set.
    wire       close_load    = (close_pending != 4'd0) && side_free && !side_load
                               && (mode != MODE_WORD1) && (mode != MODE_WEIGHT);
    wire [1:0] close_carrier = close_pending[0] ? 2'd0 :
                               close_pending[1] ? 2'd1 :
                               close_pending[2] ? 2'd2 : 2'd3;

    wire [3:0] close_set   = descriptor_header ? (4'd1 << head_carrier) : 4'd0;
    wire [3:0] close_clear = close_load ? (4'd1 << close_carrier) : 4'd0;

    always @(posedge clk) begin
        if (!rst_n)
            close_pending <= 4'd0;
        else
            close_pending <= (close_pending & ~close_clear) | close_set;
    end

    // Side word register
    // Select the word by the mode alone, which names the one source that each mode can load,
    // so that the load decision drives only the enables.
    reg [1:0]   side_lane_next;
    reg [1:0]   side_kind_next;
    reg [8:0]   side_addr_next;
    reg [127:0] side_data_next;

    always @(*) begin
        case (mode)
            MODE_SEGMENT: begin
                side_lane_next = message_carrier;
                side_kind_next = 2'd1;
                side_addr_next = 9'd0;
                side_data_next = {13'd0, descriptor_word0};
            end
            MODE_WORD1: begin
                side_lane_next = message_carrier;
                side_kind_next = 2'd1;
                side_addr_next = 9'd1;
                side_data_next = {65'd0, descriptor_word1};
            end
            MODE_IDLE: begin
                side_lane_next = head_carrier;
                side_kind_next = 2'd3;
                side_addr_next = {next_bank[head_carrier], 8'd0};
                side_data_next = {116'd0, head_data[19:16], head_data[15:8]};
            end
            default: begin
                side_lane_next = message_carrier;
                side_kind_next = 2'd2;
                side_addr_next = {message_bank, weight_address};
                side_data_next = head_data;
            end
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            side_valid <= 1'b0;
            side_lane  <= 2'd0;
            side_kind  <= 2'd0;
            side_addr  <= 9'd0;
        end else if (side_load) begin
            side_valid <= 1'b1;
            side_lane  <= side_lane_next;
            side_kind  <= side_kind_next;
            side_addr  <= side_addr_next;
        end else if (close_load) begin
            side_valid <= 1'b1;
            side_lane  <= close_carrier;
            side_kind  <= 2'd3;
            side_addr  <= 9'd1;
        end else if (side_ready) begin
            side_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (side_load) begin
            side_data <= side_data_next;
        end
    end

    // Encoder job and payload registers
    reg [53:0] job_fields;

    assign enc_job_data = {10'd0, job_fields};

    always @(posedge clk) begin
        if (!rst_n) begin
            enc_job_valid <= 1'b0;
            enc_tb_valid  <= 1'b0;
            enc_tb_last   <= 1'b0;
        end else begin
            enc_job_valid <= take_segment;
            enc_tb_valid  <= tb_load;
            enc_tb_last   <= tb_load && head_last;
        end
    end

    always @(posedge clk) begin
        if (take_segment) begin
            job_fields <= job_data;
        end
        if (tb_load) begin
            enc_tb_data <= head_data;
        end
    end

    // Headers between the pins and the head of the FIFO
    reg [2:0] pending_segment    [0:3];
    reg [2:0] pending_weight     [0:3];
    reg [2:0] pending_descriptor [0:3];
    reg [2:0] pending_total;

    wire [3:0] in_type       = in_data[3:0];
    wire [1:0] in_carrier    = in_data[5:4];
    wire       segment_leave = take_segment || (discard && head_type == TYPE_SEGMENT);
    wire [1:0] leave_carrier = (mode == MODE_WORD1) ? message_carrier : head_carrier;
    wire [3:0] in_select      = 4'd1 << in_carrier;
    wire [3:0] head_select    = 4'd1 << head_carrier;
    wire [3:0] message_select = 4'd1 << message_carrier;
    wire [3:0] leave_select   = 4'd1 << leave_carrier;

    reg [2:0] pending_segment_next    [0:3];
    reg [2:0] pending_weight_next     [0:3];
    reg [2:0] pending_descriptor_next [0:3];
    reg [2:0] pending_total_next;
    reg [1:0] bank_credit_next        [0:3];
    reg [1:0] weight_credit_next      [0:3];
    reg [1:0] info_credit_next;
    wire [3:0] in_segment    = (in_header && in_type == TYPE_SEGMENT) ? in_select : 4'd0;
    wire [3:0] in_weight     = (in_header && in_type == TYPE_WEIGHTS) ? in_select : 4'd0;
    wire [3:0] in_descriptor = (in_header && in_type == TYPE_DESCRIPTOR) ? in_select : 4'd0;

    always @(*) begin
        pending_total_next = pending_total
                           + {2'd0, in_segment != 4'd0}
                           - {2'd0, segment_leave};
        info_credit_next   = info_credit + {1'b0, enc_job_free} - {1'b0, take_segment};
        for (i = 0; i < 4; i = i + 1) begin
            pending_segment_next[i]    = pending_segment[i] + {2'd0, in_segment[i]}
                                       - {2'd0, segment_leave && leave_select[i]};
            pending_weight_next[i]     = pending_weight[i] + {2'd0, in_weight[i]}
                                       - {2'd0, (take_weight || (discard && head_type == TYPE_WEIGHTS)) && head_select[i]};
            pending_descriptor_next[i] = pending_descriptor[i] + {2'd0, in_descriptor[i]}
                                       - {2'd0, descriptor_seen && head_select[i]};
            bank_credit_next[i]        = bank_credit[i] + {1'b0, bank_free[i]}
                                       - {1'b0, take_segment && message_select[i]};
            weight_credit_next[i]      = weight_credit[i] + {1'b0, weight_free[i]}
                                       - {1'b0, take_weight && head_select[i]};
        end
    end

    // Credits, pending headers and the ready outputs
    // A header that leaves the FIFO takes its credit in the same cycle, so the ready
    // outputs are computed without the head of the FIFO and see a discard a cycle late.
    always @(posedge clk) begin
        if (!rst_n) begin
            info_credit          <= 2'd2;
            pending_total        <= 3'd0;
            carrier_ready        <= 4'd0;
            weight_ready         <= 4'd0;
            for (j = 0; j < 4; j = j + 1) begin
                bank_credit[j]        <= 2'd2;
                weight_credit[j]      <= 2'd2;
                pending_segment[j]    <= 3'd0;
                pending_weight[j]     <= 3'd0;
                pending_descriptor[j] <= 3'd0;
            end
        end else begin
            info_credit   <= info_credit_next;
            pending_total <= pending_total_next;
            for (j = 0; j < 4; j = j + 1) begin
                bank_credit[j]          <= bank_credit_next[j];
                weight_credit[j]        <= weight_credit_next[j];
                pending_segment[j]      <= pending_segment_next[j];
                pending_weight[j]       <= pending_weight_next[j];
                pending_descriptor[j]   <= pending_descriptor_next[j];
                carrier_ready[j]        <= derived[j]
                                           && (pending_descriptor[j] == 3'd0) && !in_descriptor[j]
                                           && ({2'd0, bank_credit[j]} + {3'd0, bank_free[j]}
                                               > {1'b0, pending_segment[j]} + {3'd0, in_segment[j]})
                                           && ({2'd0, info_credit} + {3'd0, enc_job_free}
                                               > {1'b0, pending_total} + {3'd0, in_segment != 4'd0});
                weight_ready[j]         <= {2'd0, weight_credit[j]} + {3'd0, weight_free[j]}
                                           > {1'b0, pending_weight[j]} + {3'd0, in_weight[j]};
            end
        end
    end

endmodule
