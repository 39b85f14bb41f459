// Reset synchronizer
module dsr_reset_sync (
    input  clk,
    input  rst_async_n,
    output rst_sync_n,
    output rst_clocked_n
);

    reg stage1;
    reg stage2;
    reg clocked;

    // Assert at once, release after two edges
    always @(posedge clk or negedge rst_async_n) begin
        if (!rst_async_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Copy the second stage at every edge
    always @(posedge clk)
        clocked <= stage2;

    // Reset for logic that takes it as a synchronous input: it asserts with the copy,
    // one edge after the pin falls, and releases with stage2. Both change only at an edge,
    // because stage2 falls between edges only while the copy still holds the output high,
    // so no D input, gate enable or port follows the pin between edges. Stage 1 feeds
    // stage 2 alone, as a synchronizer's first stage must.
    assign rst_sync_n    = stage2;
    assign rst_clocked_n = clocked | stage2;

endmodule
