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

    // Copy the first stage for logic that takes the reset as a synchronous input
    // The copy changes only at an edge, so no D input, gate enable or port follows the pin
    // between edges. It asserts one edge after the pin falls and releases with stage2.
    always @(posedge clk)
        clocked <= stage1;

    assign rst_sync_n    = stage2;
    assign rst_clocked_n = clocked;

endmodule
