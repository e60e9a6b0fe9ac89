// Reset synchronizer with two release stages
module tce_reset_sync (
    input  clk,
    input  rst_n,
    input  test_mode,
    output rst_early,
    output rst
);

    reg meta;
    reg sync_q;
    reg stage1;
    reg stage2;

    // Clear at once, release on the second edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta <= 1'b0;
            sync_q <= 1'b0;
        end else begin
            meta <= 1'b1;
            sync_q <= meta;
        end
    end

    // Delay the release two more edges
    // The synchronous-reset registers then enter reset on a clock edge, never straight from the pin.
    always @(posedge clk) begin
        stage1 <= sync_q;
        stage2 <= stage1;
    end

    // Bypass from the pin in test mode
    assign rst_early = test_mode ? ~rst_n : ~sync_q;
    assign rst = test_mode ? ~rst_n : ~stage2;

endmodule
