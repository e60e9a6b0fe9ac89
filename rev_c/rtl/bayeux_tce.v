// Bayeux-TCE top
module bayeux_tce #(
    parameter LAGS = 96
) (
    input             clk_sample,
    input             rst_sample_n,
    input      [31:0] adc_data,
    input             adc_valid,
    input             adc_sync,
    output reg        ted_valid,
    output reg [11:0] ted_error,
    output            tgt_valid,
    output     [11:0] tgt_laser_power,
    output     [11:0] tgt_write_current,
    input             hclk,
    input             hresetn,
    input             hsel,
    input      [15:0] haddr,
    input      [1:0]  htrans,
    input             hwrite,
    input      [2:0]  hsize,
    input      [2:0]  hburst,
    input      [3:0]  hprot,
    input      [31:0] hwdata,
    input             hready,
    output            hreadyout,
    output            hresp,
    output     [31:0] hrdata,
    output            irq,
    input             test_mode,
    input             scan_en,
    input      [15:0] scan_in,
    output     [15:0] scan_out,
    input             mbist_en,
    output            mbist_done,
    output            mbist_fail
);

    // Tie off the scan outputs
    assign scan_out = 16'd0;

    // Synchronize the resets
    wire sample_rst_early;
    wire sample_rst;
    wire fabric_rst_early;
    wire fabric_rst;

    tce_reset_sync u_rst_sync_sample (
        .clk       (clk_sample),
        .rst_n     (rst_sample_n),
        .test_mode (test_mode),
        .rst_early (sample_rst_early),
        .rst       (sample_rst)
    );

    tce_reset_sync u_rst_sync_fabric (
        .clk       (hclk),
        .rst_n     (hresetn),
        .test_mode (test_mode),
        .rst_early (fabric_rst_early),
        .rst       (fabric_rst)
    );

    wire bist_hold;
    wire bist_active;
    wire func_rst = sample_rst | bist_hold;
    wire sample_ready = ~sample_rst_early & ~bist_active;

    // Declare the nets between units
    wire        cfg_capture;
    wire [5:0]  cfg_offset;
    wire [3:0]  cfg_zone;
    wire [12:0] cfg_start;
    wire [15:0] cfg_seed;
    wire [15:0] cfg_taps;
    wire [1:0]  cfg_ted_shift;
    wire        cfg_ted_mute;
    wire [3:0]  cfg_fit_zone;
    wire [11:0] cfg_lp_base;
    wire [15:0] cfg_lp_gain;
    wire [11:0] cfg_wc_base;
    wire [15:0] cfg_wc_gain;
    wire        scan_start;
    wire        fit_start;

    wire [31:0] x;
    wire        x_valid;
    wire [3:0]  pat;
    wire        locked;
    wire        lock_lost;
    wire        rec_clear;
    wire        rec_acc;
    wire        err_valid;
    wire [11:0] err;
    wire [15:0] jit_sum;
    wire [23:0] jit_sq;

    wire        cap_wr_en;
    wire        cap_wr_half;
    wire [10:0] cap_wr_addr;
    wire [31:0] cap_wr_data;
    wire        cap_rd_en;
    wire        cap_rd_half;
    wire [10:0] cap_rd_addr;
    wire [31:0] cap_rd_data;

    wire        rel_valid;
    wire        rel_half;
    wire [12:0] tag_start;
    wire [15:0] tag_seed;
    wire [15:0] tag_taps;
    wire [5:0]  tag_offset;
    wire [3:0]  tag_zone;
    wire        tag_closed;
    wire [15:0] tag_jit_sum;
    wire [23:0] tag_jit_sq;
    wire [1:0]  free;
    wire        sync_error;
    wire        no_half;
    wire        capturing;

    wire        pw_en;
    wire [7:0]  pw_addr;
    wire [21:0] pw_data;
    wire        pr_en;
    wire [7:0]  pr_addr;
    wire [21:0] pr_data;
    wire        done;
    wire [5:0]  done_offset;
    wire [3:0]  done_zone;
    wire        done_closed;
    wire [15:0] done_jit_sum;
    wire [23:0] done_jit_sq;
    wire        array_busy;

    wire        wr_req;
    wire [9:0]  wr_index;
    wire [63:0] wr_entry;
    wire        wr_closed;
    wire        wr_grant;
    wire        peak_busy;

    wire        fit_req;
    wire [9:0]  fit_index;
    wire        fit_grant;
    wire [63:0] fit_data;
    wire        map_req;
    wire [9:0]  map_index;
    wire        map_grant;
    wire [63:0] map_data;
    wire [4:0]  valid_sel;
    wire [31:0] valid_word;
    wire [63:0] zone_valid;
    wire        written;

    wire [15:0] fit_slope;
    wire [15:0] fit_curve;
    wire [6:0]  fit_count;
    wire        fit_busy;
    wire        fit_failed;
    wire        fit_done;
    wire        fit_error;

    wire        bist_sel;
    wire        bist_ce;
    wire        bist_we;
    wire [7:0]  bist_addr;
    wire        bist_data;
    wire        bist_cmp;
    wire        bist_exp;
    wire        capture_bist_err;
    wire        profile_bist_err;
    wire        records_bist_err;

    // Take in and capture the samples
    tce_ingress u_ingress (
        .clk         (clk_sample),
        .rst         (func_rst),
        .adc_data    (adc_data),
        .adc_valid   (adc_valid),
        .adc_sync    (adc_sync),
        .cfg_capture (cfg_capture),
        .cfg_offset  (cfg_offset),
        .cfg_zone    (cfg_zone),
        .cfg_start   (cfg_start),
        .cfg_seed    (cfg_seed),
        .cfg_taps    (cfg_taps),
        .scan_start  (scan_start),
        .x           (x),
        .x_valid     (x_valid),
        .pat         (pat),
        .locked      (locked),
        .lock_lost   (lock_lost),
        .rec_clear   (rec_clear),
        .rec_acc     (rec_acc),
        .jit_sum     (jit_sum),
        .jit_sq      (jit_sq),
        .wr_en       (cap_wr_en),
        .wr_half     (cap_wr_half),
        .wr_addr     (cap_wr_addr),
        .wr_data     (cap_wr_data),
        .rel_valid   (rel_valid),
        .rel_half    (rel_half),
        .tag_start   (tag_start),
        .tag_seed    (tag_seed),
        .tag_taps    (tag_taps),
        .tag_offset  (tag_offset),
        .tag_zone    (tag_zone),
        .tag_closed  (tag_closed),
        .tag_jit_sum (tag_jit_sum),
        .tag_jit_sq  (tag_jit_sq),
        .free        (free),
        .sync_error  (sync_error),
        .no_half     (no_half),
        .capturing   (capturing)
    );

    tce_ted u_ted (
        .clk           (clk_sample),
        .rst           (func_rst),
        .x             (x),
        .x_valid       (x_valid),
        .pat           (pat),
        .locked        (locked),
        .rec_clear     (rec_clear),
        .rec_acc       (rec_acc),
        .cfg_ted_shift (cfg_ted_shift),
        .err_valid     (err_valid),
        .err           (err),
        .jit_sum       (jit_sum),
        .jit_sq        (jit_sq)
    );

    tce_capture_buffer u_capture (
        .clk       (clk_sample),
        .wr_en     (cap_wr_en),
        .wr_half   (cap_wr_half),
        .wr_addr   (cap_wr_addr),
        .wr_data   (cap_wr_data),
        .rd_en     (cap_rd_en),
        .rd_half   (cap_rd_half),
        .rd_addr   (cap_rd_addr),
        .rd_data   (cap_rd_data),
        .bist_sel  (bist_sel),
        .bist_ce   (bist_ce),
        .bist_we   (bist_we),
        .bist_addr (bist_addr),
        .bist_data (bist_data),
        .bist_cmp  (bist_cmp),
        .bist_exp  (bist_exp),
        .bist_err  (capture_bist_err)
    );

    // Carry the timing error east
    // Mute only at the D inputs of the output registers, so that the latency and every other path
    // stay as they are
    reg        ted_mid1_valid;
    reg [11:0] ted_mid1_error;
    reg        ted_mid2_valid;
    reg [11:0] ted_mid2_error;

    always @(posedge clk_sample) begin
        if (func_rst) begin
            ted_mid1_valid <= 1'b0;
            ted_mid1_error <= 12'd0;
            ted_mid2_valid <= 1'b0;
            ted_mid2_error <= 12'd0;
            ted_valid <= 1'b0;
            ted_error <= 12'd0;
        end else begin
            ted_mid1_valid <= err_valid;
            ted_mid1_error <= err;
            ted_mid2_valid <= ted_mid1_valid;
            ted_mid2_error <= ted_mid1_error;
            ted_valid <= ted_mid2_valid & ~cfg_ted_mute;
            ted_error <= ted_mid2_error & {12{~cfg_ted_mute}};
        end
    end

    // Correlate and store the profile
    tce_corr_array #(
        .LAGS (LAGS)
    ) u_array (
        .clk          (clk_sample),
        .rst          (func_rst),
        .scan_en      (scan_en),
        .rel_valid    (rel_valid),
        .rel_half     (rel_half),
        .tag_start    (tag_start),
        .tag_seed     (tag_seed),
        .tag_taps     (tag_taps),
        .tag_offset   (tag_offset),
        .tag_zone     (tag_zone),
        .tag_closed   (tag_closed),
        .scan_start   (scan_start),
        .tag_jit_sum  (tag_jit_sum),
        .tag_jit_sq   (tag_jit_sq),
        .free         (free),
        .rd_en        (cap_rd_en),
        .rd_half      (cap_rd_half),
        .rd_addr      (cap_rd_addr),
        .rd_data      (cap_rd_data),
        .pw_en        (pw_en),
        .pw_addr      (pw_addr),
        .pw_data      (pw_data),
        .done         (done),
        .done_offset  (done_offset),
        .done_zone    (done_zone),
        .done_closed  (done_closed),
        .done_jit_sum (done_jit_sum),
        .done_jit_sq  (done_jit_sq),
        .array_busy   (array_busy)
    );

    tce_profile_store u_profile (
        .clk       (clk_sample),
        .pw_en     (pw_en),
        .pw_addr   (pw_addr),
        .pw_data   (pw_data),
        .pr_en     (pr_en),
        .pr_addr   (pr_addr),
        .pr_data   (pr_data),
        .bist_sel  (bist_sel),
        .bist_ce   (bist_ce),
        .bist_we   (bist_we),
        .bist_addr (bist_addr),
        .bist_data (bist_data),
        .bist_cmp  (bist_cmp),
        .bist_exp  (bist_exp),
        .bist_err  (profile_bist_err)
    );

    // Find the peak, store and fit
    tce_peak u_peak (
        .clk        (clk_sample),
        .rst        (func_rst),
        .scan_en    (scan_en),
        .done       (done),
        .offset     (done_offset),
        .zone       (done_zone),
        .closed     (done_closed),
        .scan_start (scan_start),
        .jit_sum    (done_jit_sum),
        .jit_sq     (done_jit_sq),
        .pr_en      (pr_en),
        .pr_addr    (pr_addr),
        .pr_data    (pr_data),
        .wr_req     (wr_req),
        .wr_index   (wr_index),
        .wr_entry   (wr_entry),
        .wr_closed  (wr_closed),
        .wr_grant   (wr_grant),
        .peak_busy  (peak_busy)
    );

    tce_record_store u_records (
        .clk        (clk_sample),
        .rst        (func_rst),
        .scan_start (scan_start),
        .wr_req     (wr_req),
        .wr_index   (wr_index),
        .wr_entry   (wr_entry),
        .wr_closed  (wr_closed),
        .wr_grant   (wr_grant),
        .fit_req    (fit_req),
        .fit_index  (fit_index),
        .fit_grant  (fit_grant),
        .fit_data   (fit_data),
        .map_req    (map_req),
        .map_index  (map_index),
        .map_grant  (map_grant),
        .map_data   (map_data),
        .valid_sel  (valid_sel),
        .valid_word (valid_word),
        .zone_sel   (cfg_fit_zone),
        .zone_valid (zone_valid),
        .written    (written),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_cmp   (bist_cmp),
        .bist_exp   (bist_exp),
        .bist_err   (records_bist_err)
    );

    tce_lsq u_lsq (
        .clk               (clk_sample),
        .rst               (func_rst),
        .scan_en           (scan_en),
        .fit_start         (fit_start),
        .fit_zone          (cfg_fit_zone),
        .lp_base           (cfg_lp_base),
        .lp_gain           (cfg_lp_gain),
        .wc_base           (cfg_wc_base),
        .wc_gain           (cfg_wc_gain),
        .zone_valid        (zone_valid),
        .fit_req           (fit_req),
        .fit_index         (fit_index),
        .fit_grant         (fit_grant),
        .fit_data          (fit_data),
        .tgt_valid         (tgt_valid),
        .tgt_laser_power   (tgt_laser_power),
        .tgt_write_current (tgt_write_current),
        .fit_slope         (fit_slope),
        .fit_curve         (fit_curve),
        .fit_count         (fit_count),
        .fit_busy          (fit_busy),
        .fit_failed        (fit_failed),
        .fit_done          (fit_done),
        .fit_error         (fit_error)
    );

    // Serve the bus and run BIST
    tce_ahb_regs u_regs (
        .hclk              (hclk),
        .hresetn           (hresetn),
        .hrst              (fabric_rst),
        .hrst_early        (fabric_rst_early),
        .hsel              (hsel),
        .haddr             (haddr),
        .htrans            (htrans),
        .hwrite            (hwrite),
        .hsize             (hsize),
        .hwdata            (hwdata),
        .hready            (hready),
        .hreadyout         (hreadyout),
        .hresp             (hresp),
        .hrdata            (hrdata),
        .irq               (irq),
        .clk               (clk_sample),
        .rst               (sample_rst),
        .func_rst          (func_rst),
        .sample_ready      (sample_ready),
        .bist_active       (bist_active),
        .cfg_capture       (cfg_capture),
        .cfg_offset        (cfg_offset),
        .cfg_zone          (cfg_zone),
        .cfg_start         (cfg_start),
        .cfg_seed          (cfg_seed),
        .cfg_taps          (cfg_taps),
        .cfg_ted_shift     (cfg_ted_shift),
        .cfg_ted_mute      (cfg_ted_mute),
        .cfg_fit_zone      (cfg_fit_zone),
        .cfg_lp_base       (cfg_lp_base),
        .cfg_lp_gain       (cfg_lp_gain),
        .cfg_wc_base       (cfg_wc_base),
        .cfg_wc_gain       (cfg_wc_gain),
        .scan_start        (scan_start),
        .fit_start         (fit_start),
        .locked            (locked),
        .capturing         (capturing),
        .array_busy        (array_busy),
        .peak_busy         (peak_busy),
        .fit_busy          (fit_busy),
        .fit_failed        (fit_failed),
        .fit_slope         (fit_slope),
        .fit_curve         (fit_curve),
        .fit_count         (fit_count),
        .tgt_laser_power   (tgt_laser_power),
        .tgt_write_current (tgt_write_current),
        .written           (written),
        .sync_error        (sync_error),
        .no_half           (no_half),
        .fit_done          (fit_done),
        .fit_error         (fit_error),
        .lock_lost         (lock_lost),
        .map_req           (map_req),
        .map_index         (map_index),
        .map_grant         (map_grant),
        .map_data          (map_data),
        .valid_sel         (valid_sel),
        .valid_word        (valid_word)
    );

    tce_mbist u_mbist (
        .clk         (clk_sample),
        .rst         (sample_rst),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .mbist_en    (mbist_en),
        .bist_err    ({records_bist_err, profile_bist_err, capture_bist_err}),
        .bist_hold   (bist_hold),
        .bist_active (bist_active),
        .mbist_done  (mbist_done),
        .mbist_fail  (mbist_fail),
        .bist_sel    (bist_sel),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_cmp    (bist_cmp),
        .bist_exp    (bist_exp)
    );

endmodule
