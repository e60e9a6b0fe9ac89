// Profile store
module tce_profile_store (
    input         clk,
    input         pw_en,
    input  [7:0]  pw_addr,
    input  [21:0] pw_data,
    input         pr_en,
    input  [7:0]  pr_addr,
    output [21:0] pr_data,
    input         bist_sel,
    input         bist_ce,
    input         bist_we,
    input  [7:0]  bist_addr,
    input         bist_data,
    input         bist_cmp,
    input         bist_exp,
    output        bist_err
);

    wire [31:0] ram_data;

    // Give the write priority
    tce_sram_256x32 u_ram (
        .clk       (clk),
        .ce        (pw_en | pr_en),
        .we        (pw_en),
        .addr      (pw_en ? pw_addr : pr_addr),
        .wdata     ({10'd0, pw_data}),
        .rdata     (ram_data),
        .bist_sel  (bist_sel),
        .bist_ce   (bist_ce),
        .bist_we   (bist_we),
        .bist_addr (bist_addr),
        .bist_data (bist_data),
        .bist_cmp  (bist_cmp),
        .bist_exp  (bist_exp),
        .bist_err  (bist_err)
    );

    assign pr_data = ram_data[21:0];

endmodule
