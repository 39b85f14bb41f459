// Scan capture bench
`timescale 1ns/1ps

module scan_capture_tb;

    localparam int Chains = `SCAN_CHAINS;
    localparam int MaxCycles = 4096;
    localparam real ShiftPeriod = 10.0;
    localparam real CorePeriod = 0.889;
    localparam real ControlSettle = 11 * CorePeriod;

    int load_cycles = 1000;
    int unload_cycles = 1000;
    int capture_delay_ps = 10000;
    int test_mode_delay_ps = 0;
    int capture_test_mode = 0;

    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic scan_en = 1'b1;
    logic test_mode = 1'b1;
    logic [Chains-1:0] scan_in = '0;
    wire [Chains-1:0] scan_out;

    scan_capture_dut dut (
        .core_clk  (core_clk),
        .ring_clk  (ring_clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    bit pattern [Chains][MaxCycles];
    logic samples [Chains][MaxCycles];

    // Hold every clock edge eleven core periods behind the last change of
    // scan_en or test_mode. Both ports carry a multicycle path of that
    // length in the layout constraints, which holds only under this rule.
    realtime scan_en_changed = 0.0;
    realtime test_mode_changed = 0.0;
    realtime clock_changed = -1.0;
    string clock_name = "";
    int protocol_errors = 0;

    always @(scan_en) begin
        scan_en_changed = $realtime;
        check_control("scan_en");
    end

    always @(test_mode) begin
        test_mode_changed = $realtime;
        check_control("test_mode");
    end

    // Catch a control that changes in the time step of a clock edge that
    // ran first, which check_edge cannot see
    task automatic check_control(string control);
        assert ($realtime != clock_changed) else begin
            protocol_errors++;
            $error("scan: %s edge 0.000 ns after %s changed, in the same time step", clock_name, control);
        end
    endtask

    task automatic check_edge(string clock);
        realtime scan_en_gap = $realtime - scan_en_changed;
        clock_changed = $realtime;
        clock_name = clock;
        realtime test_mode_gap = $realtime - test_mode_changed;
        assert (scan_en_gap >= ControlSettle) else begin
            protocol_errors++;
            $error("scan: %s edge %0.3f ns after scan_en changed, below eleven core periods (%0.3f ns)",
                   clock, scan_en_gap, ControlSettle);
        end
        assert (test_mode_gap >= ControlSettle) else begin
            protocol_errors++;
            $error("scan: %s edge %0.3f ns after test_mode changed, below eleven core periods (%0.3f ns)",
                   clock, test_mode_gap, ControlSettle);
        end
    endtask

    // Check every change of a clock between 0 and 1
    logic core_previous = 1'b0;
    logic ring_previous = 1'b0;

    always @(core_clk) begin
        if (core_clk !== core_previous && !$isunknown(core_clk)) begin
            check_edge("core_clk");
        end
        core_previous = core_clk;
    end

    always @(ring_clk) begin
        if (ring_clk !== ring_previous && !$isunknown(ring_clk)) begin
            check_edge("ring_clk");
        end
        ring_previous = ring_clk;
    end

    // Fill each chain's pattern from its own xorshift generator
    task automatic make_patterns();
        for (int chain = 0; chain < Chains; chain++) begin
            logic [31:0] state = 32'h2545_f491 ^ (chain * 32'h0101_0101);
            for (int cycle = 0; cycle < MaxCycles; cycle++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                pattern[chain][cycle] = state[11];
            end
        end
    endtask

    // One edge of each clock, as in shift
    task automatic pulse_both();
        #(ShiftPeriod / 2);
        core_clk = 1'b1;
        ring_clk = 1'b1;
        #(ShiftPeriod / 2);
        core_clk = 1'b0;
        ring_clk = 1'b0;
    endtask

    // Shift the pattern into every chain of both domains
    task automatic load();
        for (int cycle = 0; cycle < load_cycles; cycle++) begin
            for (int chain = 0; chain < Chains; chain++) begin
                scan_in[chain] = pattern[chain][cycle];
            end
            pulse_both();
        end
        for (int chain = 0; chain < Chains; chain++) begin
            $write("load: chain %0d ", chain);
            for (int cycle = 0; cycle < load_cycles; cycle++) begin
                $write("%b", pattern[chain][cycle]);
            end
            $write("\n");
        end
    endtask

    // Sample scan_out ahead of every shift edge
    task automatic unload();
        scan_in = '0;
        for (int cycle = 0; cycle < unload_cycles; cycle++) begin
            for (int chain = 0; chain < Chains; chain++) begin
                samples[chain][cycle] = scan_out[chain];
            end
            pulse_both();
        end
        for (int chain = 0; chain < Chains; chain++) begin
            $write("unload: chain %0d ", chain);
            for (int cycle = 0; cycle < unload_cycles; cycle++) begin
                $write("%b", samples[chain][cycle]);
            end
            $write("\n");
        end
    endtask

    // One capture edge on core_clk, then one on ring_clk
    task automatic capture();
        $display("scan: capture with test_mode %0d, core_clk edge %0d ps after scan_en and %0d ps after test_mode fall",
                 capture_test_mode, capture_delay_ps, capture_delay_ps - test_mode_delay_ps);
        #(ShiftPeriod / 2);
        scan_en = 1'b0;
        fork
            begin
                #(test_mode_delay_ps * 1ps);
                test_mode = capture_test_mode[0];
            end
            begin
                #(capture_delay_ps * 1ps);
                core_clk = 1'b1;
            end
        join
        #(ShiftPeriod / 2);
        core_clk = 1'b0;
        #(ShiftPeriod / 2);
        ring_clk = 1'b1;
        #(ShiftPeriod / 2);
        ring_clk = 1'b0;
        #(ShiftPeriod / 2);
    endtask

    initial begin
        void'($value$plusargs("load_cycles=%d", load_cycles));
        void'($value$plusargs("unload_cycles=%d", unload_cycles));
        void'($value$plusargs("capture_delay_ps=%d", capture_delay_ps));
        void'($value$plusargs("test_mode_delay_ps=%d", test_mode_delay_ps));
        void'($value$plusargs("capture_test_mode=%d", capture_test_mode));
        if (load_cycles > MaxCycles || unload_cycles > MaxCycles) begin
            $fatal(1, "scan: %0d or %0d shift cycles exceed the bench's %0d", load_cycles, unload_cycles, MaxCycles);
        end

        // Let the start values of the controls settle
        #(ShiftPeriod);

`ifdef SCAN_REFERENCE
        // Set every register to the loaded state through one open edge
        $display("scan: setting the loaded state by register name");
        dut.force_state();
        pulse_both();
        dut.release_state();
`else
        $display("scan: loading %0d cycles", load_cycles);
        make_patterns();
        load();
`endif
        dut.set_memories();
        dut.report_state("loaded");

        capture();
        dut.report_state("captured");

`ifndef SCAN_REFERENCE
        scan_en = 1'b1;
        test_mode = 1'b1;
        #(ShiftPeriod);
        $display("scan: unloading %0d cycles", unload_cycles);
        unload();
`endif

        if (protocol_errors == 0) begin
            $display("SCAN CAPTURE BENCH PASS");
        end else begin
            $error("SCAN CAPTURE BENCH FAIL: %0d clock edges broke the scan control rule", protocol_errors);
        end
        $finish;
    end

endmodule
