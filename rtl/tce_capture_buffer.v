// Capture buffer, two halves of eight SRAMs
module tce_capture_buffer (
    input         clk,
    input         wr_en,
    input         wr_half,
    input  [10:0] wr_addr,
    input  [31:0] wr_data,
    input         rd_en,
    input         rd_half,
    input  [10:0] rd_addr,
    output [31:0] rd_data,
    input         bist_sel,
    input         bist_ce,
    input         bist_we,
    input  [7:0]  bist_addr,
    input         bist_data,
    input         bist_cmp,
    input         bist_exp,
    output        bist_err
);

    wire [31:0] bank_data [0:15];
    wire [15:0] bank_err;

    // Delay the read bank to the data
    reg  [3:0]  rd_bank_1;
    reg  [3:0]  rd_bank_2;

    always @(posedge clk) begin
        rd_bank_1 <= {rd_half, rd_addr[10:8]};
        rd_bank_2 <= rd_bank_1;
    end

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_bank
            wire bank_write = wr_en & ({wr_half, wr_addr[10:8]} == i);
            wire bank_read = rd_en & ({rd_half, rd_addr[10:8]} == i);

            tce_sram_256x32 u_ram (
                .clk       (clk),
                .ce        (bank_write | bank_read),
                .we        (bank_write),
                .addr      (bank_write ? wr_addr[7:0] : rd_addr[7:0]),
                .wdata     (wr_data),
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

    assign rd_data = bank_data[rd_bank_2];
    assign bist_err = |bank_err;

endmodule
