// 256x32 SRAM wrapper with BIST port
module tce_sram_256x32 (
    input             clk,
    input             ce,
    input             we,
    input      [7:0]  addr,
    input      [31:0] wdata,
    output reg [31:0] rdata,
    input             bist_sel,
    input             bist_ce,
    input             bist_we,
    input      [7:0]  bist_addr,
    input             bist_data,
    input             bist_cmp,
    input             bist_exp,
    output reg        bist_err
);

    wire [31:0] macro_out;

    // Select the BIST port
    wire        macro_ce = bist_sel ? bist_ce : ce;
    wire        macro_we = bist_sel ? bist_we : we;
    wire [7:0]  macro_addr = bist_sel ? bist_addr : addr;
    wire [31:0] macro_data = bist_sel ? {32{bist_data}} : wdata;

    fakeram7_256x32 u_macro (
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
        bist_err <= bist_cmp & (macro_out != {32{bist_exp}});
    end

endmodule
