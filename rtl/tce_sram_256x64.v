// 256x64 SRAM wrapper with BIST port
module tce_sram_256x64 (
    input             clk,
    input             ce,
    input             we,
    input      [7:0]  addr,
    input      [63:0] wdata,
    output reg [63:0] rdata,
    input             bist_sel,
    input             bist_ce,
    input             bist_we,
    input      [7:0]  bist_addr,
    input             bist_data,
    input             bist_cmp,
    input             bist_exp,
    output reg        bist_err
);

    wire [63:0] macro_out;

    // Select the BIST port
    wire        macro_ce = bist_sel ? bist_ce : ce;
    wire        macro_we = bist_sel ? bist_we : we;
    wire [7:0]  macro_addr = bist_sel ? bist_addr : addr;
    wire [63:0] macro_data = bist_sel ? {64{bist_data}} : wdata;

    fakeram_256x64 u_macro (
        .rd_out  (macro_out),
        .addr_in (macro_addr),
        .we_in   (macro_we),
        .wd_in   (macro_data),
        .clk     (clk),
        .ce_in   (macro_ce)
    );

    // Register read data and compare
    always @(posedge clk) begin
        rdata <= macro_out;
        bist_err <= bist_cmp & (macro_out != {64{bist_exp}});
    end

endmodule
