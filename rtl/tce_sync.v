// Two-flop synchronizer
module tce_sync (
    input  clk,
    input  d,
    output q
);

    reg meta;
    reg sync_q;

    always @(posedge clk) begin
        meta <= d;
        sync_q <= meta;
    end

    assign q = sync_q;

endmodule
