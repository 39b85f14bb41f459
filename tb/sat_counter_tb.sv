// Saturating counter unit bench
`timescale 1ns/1ps

module sat_counter_tb;

    localparam real Period = 1.0;

    logic clk = 1'b0;
    wire [2:0] done;
    int errors [3];
    int saturations [3];

    always #(Period / 2) clk = ~clk;

    // Short counter, and two long ones with a high half of two and four bits
    sat_counter_check #(.WIDTH(8), .SATURATION_RUNS(12)) u_width8 (
        .clk         (clk),
        .done        (done[0]),
        .errors      (errors[0]),
        .saturations (saturations[0])
    );

    sat_counter_check #(.WIDTH(10), .SATURATION_RUNS(8)) u_width10 (
        .clk         (clk),
        .done        (done[1]),
        .errors      (errors[1]),
        .saturations (saturations[1])
    );

    sat_counter_check #(.WIDTH(12), .SATURATION_RUNS(6)) u_width12 (
        .clk         (clk),
        .done        (done[2]),
        .errors      (errors[2]),
        .saturations (saturations[2])
    );

    // Wait for every width and give the verdict
    initial begin
        int total;

        wait (&done);
        #(Period * 2);
        total = errors[0] + errors[1] + errors[2];
        if (total != 0) begin
            $display("SAT COUNTER FAIL: %0d errors (width 8: %0d, width 10: %0d, width 12: %0d)",
                     total, errors[0], errors[1], errors[2]);
            $error("sat_counter: %0d errors", total);
        end else begin
            $display("SAT COUNTER PASS: widths 8, 10 and 12, %0d, %0d and %0d saturations",
                     saturations[0], saturations[1], saturations[2]);
        end
        $finish;
    end

endmodule

// One counter with its own stimulus and reference model
module sat_counter_check #(
    parameter int WIDTH = 8,
    parameter int SATURATION_RUNS = 4
) (
    input  logic clk,
    output logic done,
    output int   errors,
    output int   saturations
);

    localparam logic [WIDTH-1:0] Full = {WIDTH{1'b1}};
    localparam int RandomCycles = 1500;
    localparam int EnableRates [4] = '{10, 50, 90, 100};
    localparam int HoldCycles = 300;
    localparam int ReportLimit = 8;

    logic rst_n = 1'b0;
    logic clear = 1'b0;
    logic count_enable = 1'b0;
    wire [WIDTH-1:0] count;

    logic [WIDTH-1:0] expected;
    logic known = 1'b0;
    int cycle = 0;
    int checked = 0;
    int mismatches = 0;
    int missing = 0;
    int resets = 0;
    int clears = 0;
    int clears_counting = 0;
    int clears_full = 0;
    int clears_low_full = 0;
    int held_full = 0;

    assign errors = mismatches + missing;

    dsr_sat_counter #(.WIDTH(WIDTH)) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (clear),
        .count_enable (count_enable),
        .count        (count)
    );

    // Reference model, and the cases that each edge exercises
    initial saturations = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            expected <= '0;
            known <= 1'b1;
            resets <= resets + 1;
        end else if (known) begin
            if (clear) begin
                expected <= {{(WIDTH-1){1'b0}}, count_enable};
                clears <= clears + 1;
                if (count_enable)
                    clears_counting <= clears_counting + 1;
                if (expected == Full)
                    clears_full <= clears_full + 1;
                if (expected[7:0] == 8'hff)
                    clears_low_full <= clears_low_full + 1;
            end else if (count_enable) begin
                if (expected == Full)
                    held_full <= held_full + 1;
                else
                    expected <= expected + 1'b1;
                if (expected == Full - 1'b1)
                    saturations <= saturations + 1;
            end
        end
    end

    // Compare the count with the model after every edge
    always @(negedge clk) begin
        if (known && !done) begin
            checked <= checked + 1;
            if (count !== expected) begin
                if (mismatches < ReportLimit)
                    $display("sat_counter: width %0d: mismatch in cycle %0d: count 0x%h, expected 0x%h",
                             WIDTH, cycle, count, expected);
                mismatches <= mismatches + 1;
            end
        end
    end

    // Set the inputs of the next edge and wait for the falling edge after it.
    // Every task below starts and ends at a falling edge, where the model
    // already holds the count of all earlier inputs.
    task automatic drive(input logic reset_value, input logic clear_value, input logic enable_value);
        rst_n = !reset_value;
        clear = clear_value;
        count_enable = enable_value;
        @(negedge clk);
    endtask

    // Drive random events, with the enable and clear rates in percent and
    // the reset rate in tenths of a percent
    task automatic traffic(input int cycles, input int enable_rate, input int clear_rate, input int reset_rate);
        for (int index = 0; index < cycles; index++)
            drive(($urandom % 1000) < reset_rate, ($urandom % 100) < clear_rate, ($urandom % 100) < enable_rate);
    endtask

    // Count until the model saturates, with no clear or reset
    task automatic count_to_full(input int enable_rate);
        while (expected != Full)
            drive(1'b0, 1'b0, ($urandom % 100) < enable_rate);
        $display("sat_counter: width %0d: saturation %0d reached in cycle %0d", WIDTH, saturations, cycle);
    endtask

    // Count until the model holds a value, clearing first where it is past it
    task automatic count_to(input logic [WIDTH-1:0] target);
        if (expected > target)
            drive(1'b0, 1'b1, 1'b0);
        while (expected != target)
            drive(1'b0, 1'b0, 1'b1);
    endtask

    initial begin
        // Give each width a random stream of its own
        void'($urandom(WIDTH));
        done = 1'b0;
        @(negedge clk);

        // Reset with random inputs
        for (int index = 0; index < 4; index++)
            drive(1'b1, 1'($urandom % 2), 1'($urandom % 2));
        $display("sat_counter: width %0d: reset done in cycle %0d", WIDTH, cycle);

        // Random traffic at several enable rates, with clears and resets
        foreach (EnableRates[index])
            traffic(RandomCycles, EnableRates[index], 3, 3);
        $display("sat_counter: width %0d: random traffic done in cycle %0d, %0d clears, %0d reset cycles",
                 WIDTH, cycle, clears, resets);

        // Clear in each cycle around a carry out of the low byte
        for (int low = 'hfc; low <= 'hff; low++) begin
            for (int enable = 0; enable < 2; enable++) begin
                count_to(WIDTH'(low + (WIDTH > 8 ? 256 : 0)));
                drive(1'b0, 1'b1, enable[0]);
                traffic(100, 80, 0, 0);
            end
        end
        $display("sat_counter: width %0d: clears around the carry done in cycle %0d", WIDTH, cycle);

        // Saturate, hold, then clear or reset at saturation and count again
        for (int run = 0; run < SATURATION_RUNS; run++) begin
            count_to_full((run % 2) != 0 ? 100 : 70);
            traffic(HoldCycles, 60, 0, 0);
            case (run % 4)
                0: drive(1'b0, 1'b1, 1'b1);
                1: drive(1'b0, 1'b1, 1'b0);
                2: drive(1'b1, 1'b0, 1'b1);
                default: drive(1'b1, 1'b1, 1'b1);
            endcase
            traffic(200, 90, 0, 0);
        end

        // Clear in each of the last cycles before saturation
        for (int offset = 3; offset >= 1; offset--) begin
            for (int enable = 0; enable < 2; enable++) begin
                count_to(Full - WIDTH'(offset));
                drive(1'b0, 1'b1, enable[0]);
                traffic(50, 80, 0, 0);
            end
        end
        count_to_full(100);
        traffic(20, 100, 0, 0);
        drive(1'b0, 1'b0, 1'b0);
        $display("sat_counter: width %0d: clears before saturation done in cycle %0d", WIDTH, cycle);

        // Require every case above to have been reached
        if (saturations < SATURATION_RUNS + 1 || clears_full < SATURATION_RUNS / 2 || clears_counting == 0
                || clears_low_full == 0 || held_full < SATURATION_RUNS * 20 || resets < 8) begin
            $display("sat_counter: width %0d: FAIL, a case was not reached", WIDTH);
            missing = 1;
        end
        $display("sat_counter: width %0d: %0d cycles checked, %0d saturations reached, %0d events held at saturation",
                 WIDTH, checked, saturations, held_full);
        $display("sat_counter: width %0d: %0d clears checked (%0d with an event, %0d at saturation, %0d with the low byte full), %0d reset cycles, %0d mismatches",
                 WIDTH, clears, clears_counting, clears_full, clears_low_full, resets, mismatches);
        done = 1'b1;
    end

endmodule
