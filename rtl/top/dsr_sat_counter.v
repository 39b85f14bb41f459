// Saturating event counter
module dsr_sat_counter #(
    parameter WIDTH = 8
) (
    input                  clk,
    input                  rst_n,
    input                  clear,
    input                  count_enable,
    output reg [WIDTH-1:0] count
);

    generate
        if (WIDTH <= 8) begin : g_short
            wire full;

            assign full = &count;

            // Count up and hold at all ones
            // A clear keeps the event of its own cycle.
            always @(posedge clk) begin
                if (!rst_n)
                    count <= {WIDTH{1'b0}};
                else if (clear)
                    count <= {{(WIDTH-1){1'b0}}, count_enable};
                else if (count_enable && !full)
                    count <= count + 1'b1;
            end
        end else begin : g_long
            // Keep the all-ones flags of both halves one cycle ahead, so
            // that neither the carry into the high half nor the saturation
            // test waits for a wide AND behind the low half.
            reg  low_ones;
            reg  high_ones;
            wire step;
            wire carry;

            assign step = count_enable & ~(low_ones & high_ones);
            assign carry = step & low_ones;

            always @(posedge clk) begin
                if (!rst_n) begin
                    count <= {WIDTH{1'b0}};
                    low_ones <= 1'b0;
                    high_ones <= 1'b0;
                end else if (clear) begin
                    count <= {{(WIDTH-1){1'b0}}, count_enable};
                    low_ones <= 1'b0;
                    high_ones <= 1'b0;
                end else begin
                    if (step)
                        count[7:0] <= count[7:0] + 1'b1;
                    if (carry)
                        count[WIDTH-1:8] <= count[WIDTH-1:8] + 1'b1;
                    if (step)
                        low_ones <= count[7:0] == 8'hfe;
                    if (carry)
                        high_ones <= count[WIDTH-1:8] == {{(WIDTH-9){1'b1}}, 1'b0};
                end
            end
        end
    endgenerate

endmodule
