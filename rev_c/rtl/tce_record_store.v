// Offset scan record store
module tce_record_store (
    input             clk,
    input             rst,
    input             scan_start,
    input             wr_req,
    input      [9:0]  wr_index,
    input      [63:0] wr_entry,
    input             wr_closed,
    output            wr_grant,
    input             fit_req,
    input      [9:0]  fit_index,
    output            fit_grant,
    output     [63:0] fit_data,
    input             map_req,
    input      [9:0]  map_index,
    output            map_grant,
    output     [63:0] map_data,
    input      [4:0]  valid_sel,
    output     [31:0] valid_word,
    input      [3:0]  zone_sel,
    output     [63:0] zone_valid,
    output reg        written,
    input             bist_sel,
    input             bist_ce,
    input             bist_we,
    input      [7:0]  bist_addr,
    input             bist_data,
    input             bist_cmp,
    input             bist_exp,
    output            bist_err
);

    // Grant by fixed priority: peak write, fit read, map read
    assign wr_grant = wr_req;
    assign fit_grant = fit_req & ~wr_req;
    assign map_grant = map_req & ~wr_req & ~fit_req;

    wire [9:0] index = wr_req ? wr_index : (fit_req ? fit_index : map_index);

    // Drop the entry of a closed record
    // wr_closed marks a record that met a scan_start after its opening sync, however many. A
    // write in the scan_start cycle itself belongs to the scan being closed, so it is dropped too.
    wire write = wr_req & ~scan_start & ~wr_closed;
    wire read = fit_grant | map_grant;

    // Set and clear the valid flags
    reg [1023:0] valid;

    always @(posedge clk) begin
        if (rst | scan_start) begin
            valid <= 1024'd0;
        end else if (write) begin
            valid[wr_index] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            written <= 1'b0;
        end else begin
            written <= write;
        end
    end

    assign valid_word = valid[32 * valid_sel +: 32];
    // Show the fit no flag in the scan_start cycle
    // The flags clear on the edge that ends the pulse, which is the edge on which a fit started
    // by the same CTRL write takes its mask.
    assign zone_valid = valid[64 * zone_sel +: 64] & {64{~scan_start}};

    // Follow the bank of the read to its data
    reg [1:0] bank_1;
    reg [1:0] bank_2;

    always @(posedge clk) begin
        bank_1 <= index[9:8];
        bank_2 <= bank_1;
    end

    // Place entry i in bank i[9:8], row i[7:0]
    wire [63:0] bank_data [0:3];
    wire [3:0]  bank_err;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_bank
            tce_sram_256x64 u_ram (
                .clk       (clk),
                .ce        ((write | read) & (index[9:8] == i)),
                .we        (write),
                .addr      (index[7:0]),
                .wdata     (wr_entry),
                .rdata     (bank_data[i]),
                .bist_sel  (bist_sel),
                .bist_ce   (bist_ce),
                .bist_we   (bist_we),
                .bist_addr (bist_addr),
                .bist_data (bist_data),
                .bist_cmp  (bist_cmp),
                .bist_exp  (bist_exp),
                .bist_err  (bank_err[i])
            );
        end
    endgenerate

    assign fit_data = bank_data[bank_2];
    assign map_data = bank_data[bank_2];
    assign bist_err = |bank_err;

endmodule
