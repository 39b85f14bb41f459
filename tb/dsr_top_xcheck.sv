// Four-state reset check
`timescale 1ns/1ps

module dsr_top_xcheck;

    // Minimum reset lengths of the interface
    localparam int CoreResetMin = 64;
    localparam int RingResetMin = 4;

    // Bench settings
    localparam real CorePeriod = 0.889;
    localparam real RingPeriod = 5.0;
    localparam int ErrorLimit = 20;

    int watch_cycles = 600;
    int ring_late = 0;

    // Ports
    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic ring_rst_n = 1'b1;
    wire s_axis_tready;
    wire [3:0] s_axis_carrier_ready;
    wire [3:0] s_axis_weight_ready;
    wire [255:0] ref_data;
    wire [3:0] ref_valid;
    wire [3:0] ref_first;
    wire [3:0] ref_last;
    wire [3:0] ref_miss;
    wire [7:0] ring_out_data;
    wire ring_out_frame;
    wire [47:0] scan_out;

    // Hold every data input unknown and every valid, strobe and frame low.
    // A control output that turns unknown after reset then comes from a
    // register that the reset does not reach.
    dsr_top dut (
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .ring_clk             (ring_clk),
        .ring_rst_n           (ring_rst_n),
        .scan_en              (1'b0),
        .test_mode            (1'b0),
        .scan_in              ({48{1'bx}}),
        .scan_out             (scan_out),
        .sector_id            (2'd0),
        .s_axis_tdata         ({128{1'bx}}),
        .s_axis_tvalid        (1'b0),
        .s_axis_tready        (s_axis_tready),
        .s_axis_tlast         (1'bx),
        .s_axis_tkeep         ({16{1'bx}}),
        .s_axis_carrier_ready (s_axis_carrier_ready),
        .s_axis_weight_ready  (s_axis_weight_ready),
        .echo_strobe          (4'd0),
        .echo_slot            ({32{1'bx}}),
        .echo_symbol          ({16{1'bx}}),
        .ref_data             (ref_data),
        .ref_valid            (ref_valid),
        .ref_first            (ref_first),
        .ref_last             (ref_last),
        .ref_miss             (ref_miss),
        .ring_in_data         ({8{1'bx}}),
        .ring_in_frame        (1'b0),
        .ring_out_data        (ring_out_data),
        .ring_out_frame       (ring_out_frame)
    );

    // Clocks
    always #(CorePeriod / 2) core_clk = ~core_clk;
    always #(RingPeriod / 2) ring_clk = ~ring_clk;

    // Control outputs of the top and of each partition
    wire [15:0] ref_controls = {ref_valid, ref_first, ref_last, ref_miss};
    wire [3:0] encoder_controls = {dut.u_encoder.enc_job_free, dut.u_encoder.enc_job_busy,
                                   dut.u_encoder.enc_cw_valid, dut.u_encoder.enc_cw_last};
    wire [6:0] lane_controls [4];
    assign lane_controls[0] = {dut.u_lane0.lw_bank_free, dut.u_lane0.lw_weight_free, dut.u_lane0.re_valid,
                               dut.u_lane0.re_first, dut.u_lane0.re_last, dut.u_lane0.re_miss, dut.u_lane0.re_overrun};
    assign lane_controls[1] = {dut.u_lane1.lw_bank_free, dut.u_lane1.lw_weight_free, dut.u_lane1.re_valid,
                               dut.u_lane1.re_first, dut.u_lane1.re_last, dut.u_lane1.re_miss, dut.u_lane1.re_overrun};
    assign lane_controls[2] = {dut.u_lane2.lw_bank_free, dut.u_lane2.lw_weight_free, dut.u_lane2.re_valid,
                               dut.u_lane2.re_first, dut.u_lane2.re_last, dut.u_lane2.re_miss, dut.u_lane2.re_overrun};
    assign lane_controls[3] = {dut.u_lane3.lw_bank_free, dut.u_lane3.lw_weight_free, dut.u_lane3.re_valid,
                               dut.u_lane3.re_first, dut.u_lane3.re_last, dut.u_lane3.re_miss, dut.u_lane3.re_overrun};

    bit watching = 1'b0;
    int unknown_samples = 0;
    int checked_cycles = 0;
    int first_unknown_cycle = -1;
    int core_cycle = 0;
    int unknown_by_group [string];

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
    end

    task automatic report_unknown(string name, logic [63:0] value);
        unknown_samples++;
        if (unknown_by_group.exists(name)) unknown_by_group[name]++;
        else unknown_by_group[name] = 1;
        if (first_unknown_cycle < 0) begin
            first_unknown_cycle = core_cycle;
        end
        if (unknown_samples <= ErrorLimit) begin
            $error("xcheck: %s unknown in core cycle %0d (%0.3f ns): %h", name, core_cycle, $realtime, value);
        end
    endtask

    // Sample the core outputs in the middle of each core cycle. scan_out is
    // left out: on a stitched netlist it carries the last flop of each chain,
    // which no reset clears, and it is scan data, not a control output.
    always @(negedge core_clk) begin
        if (watching) begin
            checked_cycles++;
            if ($isunknown(s_axis_tready)) report_unknown("s_axis_tready", s_axis_tready);
            if ($isunknown(s_axis_carrier_ready)) report_unknown("s_axis_carrier_ready", s_axis_carrier_ready);
            if ($isunknown(s_axis_weight_ready)) report_unknown("s_axis_weight_ready", s_axis_weight_ready);
            if ($isunknown(ref_controls)) report_unknown("ref_ flags", ref_controls);
            if ($isunknown(encoder_controls)) report_unknown("encoder control outputs", encoder_controls);
            for (int lane = 0; lane < 4; lane++) begin
                if ($isunknown(lane_controls[lane])) begin
                    report_unknown($sformatf("lane %0d control outputs", lane), lane_controls[lane]);
                end
            end
        end
    end

    // Sample the ring output in the middle of each ring cycle
    always @(negedge ring_clk) begin
        if (watching && $isunknown(ring_out_frame)) begin
            report_unknown("ring_out_frame", ring_out_frame);
        end
    end

    task automatic core_reset();
        core_rst_n = 1'b0;
        repeat (CoreResetMin) @(posedge core_clk);
        #0.1 core_rst_n = 1'b1;
    endtask

    task automatic ring_reset();
        ring_rst_n = 1'b0;
        repeat (RingResetMin) @(posedge ring_clk);
        #0.1 ring_rst_n = 1'b1;
    endtask

    task automatic watch(int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    initial begin
        void'($value$plusargs("cycles=%d", watch_cycles));
        void'($value$plusargs("ring_late=%d", ring_late));

        // Apply both resets from power-up at their minimum lengths
        #0.2;
        if (ring_late != 0) begin
            $display("xcheck: core reset from power-up, ring reset released after it");
            fork
                core_reset();
                begin
                    repeat (CoreResetMin - 8) @(posedge core_clk);
                    ring_reset();
                end
            join
        end else begin
            $display("xcheck: both resets from power-up, each at its minimum length");
            fork
                core_reset();
                ring_reset();
            join
        end
        $display("xcheck: resets released at %0.3f ns, watching %0d core cycles", $realtime, watch_cycles);
        watching = 1'b1;
        watch(watch_cycles);

        // Repeat each reset alone, at its minimum length, in a running design
        $display("xcheck: core reset alone at %0.3f ns", $realtime);
        core_reset();
        watch(watch_cycles / 2);
        $display("xcheck: ring reset alone at %0.3f ns", $realtime);
        ring_reset();
        watch(watch_cycles / 2);

        foreach (unknown_by_group[name]) begin
            $display("xcheck: %s unknown in %0d samples", name, unknown_by_group[name]);
        end
        $display("xcheck: %0d core cycles checked, %0d unknown samples", checked_cycles, unknown_samples);
        if (unknown_samples == 0 && checked_cycles > 0) begin
            $display("XCHECK PASS");
        end else begin
            $error("XCHECK FAIL: %0d unknown samples, the first in core cycle %0d", unknown_samples, first_unknown_cycle);
        end
        $finish;
    end

endmodule
