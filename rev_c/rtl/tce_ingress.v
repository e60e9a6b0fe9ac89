// Ingress, lock and record capture
module tce_ingress (
    input             clk,
    input             rst,
    input      [31:0] adc_data,
    input             adc_valid,
    input             adc_sync,
    input             cfg_capture,
    input      [5:0]  cfg_offset,
    input      [3:0]  cfg_zone,
    input      [12:0] cfg_start,
    input      [15:0] cfg_seed,
    input      [15:0] cfg_taps,
    input             scan_start,
    output     [31:0] x,
    output            x_valid,
    output     [3:0]  pat,
    output            locked,
    output            lock_lost,
    output            rec_clear,
    output            rec_acc,
    input      [15:0] jit_sum,
    input      [23:0] jit_sq,
    output reg        wr_en,
    output reg        wr_half,
    output     [10:0] wr_addr,
    output reg [31:0] wr_data,
    output reg        rel_valid,
    output reg        rel_half,
    output     [12:0] tag_start,
    output     [15:0] tag_seed,
    output     [15:0] tag_taps,
    output     [5:0]  tag_offset,
    output     [3:0]  tag_zone,
    output            tag_closed,
    output     [15:0] tag_jit_sum,
    output     [23:0] tag_jit_sq,
    input      [1:0]  free,
    output reg        sync_error,
    output reg        no_half,
    output reg        capturing
);

    // Register the west port
    reg [31:0] data_q;
    reg        valid_q;
    reg        sync_q;

    always @(posedge clk) begin
        data_q <= adc_data;
        if (rst) begin
            valid_q <= 1'b0;
            sync_q <= 1'b0;
        end else begin
            valid_q <= adc_valid;
            sync_q <= adc_sync;
        end
    end

    // Update the lock
    reg        have_ref;
    reg [10:0] count;
    reg        locked_q;

    wire sync_valid = valid_q & sync_q;
    wire count_end = (count == 11'd2047);
    wire missing = valid_q & ~sync_q & have_ref & count_end;
    wire locked_next = valid_q & (sync_q ? (have_ref & count_end) : (locked_q & ~missing));

    always @(posedge clk) begin
        if (rst) begin
            have_ref <= 1'b0;
            locked_q <= 1'b0;
        end else begin
            have_ref <= valid_q & (sync_q | (have_ref & ~missing));
            locked_q <= locked_next;
        end
    end

    always @(posedge clk) begin
        if (sync_valid) begin
            count <= 11'd0;
        end else if (valid_q) begin
            count <= count + 11'd1;
        end
    end

    // Run the live pattern
    tce_pattern_gen u_pattern (
        .clk     (clk),
        .restart (sync_valid),
        .advance (valid_q & ~sync_q),
        .seed    (cfg_seed),
        .taps    (cfg_taps),
        .bits    (pat)
    );

    assign x = data_q;
    assign x_valid = valid_q;
    assign locked = locked_next;

    // Flag a lost lock
    // The reset term drops a fall in the first cycle of a reset or of BIST. Leaving either raises
    // nothing because locked_q is clear after it.
    assign lock_lost = locked_q & ~locked_next & ~rst;

    // Open, drop and release records
    reg  [1:0] busy;
    reg        cap_half;

    wire [1:0] half_free = ~busy | free;
    wire       open_try = locked_next & sync_valid & cfg_capture;
    wire       open = open_try & (|half_free);
    wire       take_half = ~half_free[0];
    wire       drop = capturing & ~locked_next;
    wire       released = capturing & locked_next & count_end;

    always @(posedge clk) begin
        if (rst) begin
            busy <= 2'b00;
            capturing <= 1'b0;
        end else begin
            busy[0] <= (busy[0] & ~free[0] & ~(drop & ~cap_half)) | (open & ~take_half);
            busy[1] <= (busy[1] & ~free[1] & ~(drop & cap_half)) | (open & take_half);
            capturing <= open | (capturing & ~drop & ~released);
        end
    end

    always @(posedge clk) begin
        if (open) begin
            cap_half <= take_half;
        end
    end

    assign rec_clear = open;
    assign rec_acc = open | (capturing & ~count_end);

    // Raise the events
    always @(posedge clk) begin
        if (rst) begin
            sync_error <= 1'b0;
            no_half <= 1'b0;
        end else begin
            sync_error <= drop;
            no_half <= open_try & ~(|half_free);
        end
    end

    // Write the capture half, one cycle after the input register
    always @(posedge clk) begin
        if (rst) begin
            wr_en <= 1'b0;
        end else begin
            wr_en <= open | (capturing & locked_next & ~count_end);
        end
    end

    always @(posedge clk) begin
        wr_half <= open ? take_half : cap_half;
        wr_data <= data_q;
    end

    // The lock count after its update is the word number of the cycle
    assign wr_addr = count;

    // Take the tag of each half at its opening sync
    reg [12:0] start_held [0:1];
    reg [15:0] seed_held [0:1];
    reg [15:0] taps_held [0:1];
    reg [5:0]  offset_held [0:1];
    reg [3:0]  zone_held [0:1];
    reg [15:0] jit_sum_held [0:1];
    reg [23:0] jit_sq_held [0:1];

    always @(posedge clk) begin
        if (open) begin
            start_held[take_half] <= cfg_start;
            seed_held[take_half] <= cfg_seed;
            taps_held[take_half] <= cfg_taps;
            offset_held[take_half] <= cfg_offset;
            zone_held[take_half] <= cfg_zone;
        end
    end

    // Close each held tag at the next scan_start
    // A half that opens in the scan_start cycle belongs to the new scan, so it stays open.
    reg  [1:0] closed_held;
    wire [1:0] opening = {open & take_half, open & ~take_half};

    always @(posedge clk) begin
        if (rst) begin
            closed_held <= 2'b11;
        end else begin
            closed_held <= ~opening & (closed_held | {2{scan_start}});
        end
    end

    // Release four cycles after the closing sync, once the jitter sums are final
    reg [2:0] rel_delay;
    reg [2:0] rel_delay_half;

    always @(posedge clk) begin
        if (rst) begin
            rel_delay <= 3'b000;
            rel_valid <= 1'b0;
        end else begin
            rel_delay <= {rel_delay[1:0], released};
            rel_valid <= rel_delay[2];
        end
    end

    always @(posedge clk) begin
        rel_delay_half <= {rel_delay_half[1:0], cap_half};
        if (rel_delay[2]) begin
            rel_half <= rel_delay_half[2];
            jit_sum_held[rel_delay_half[2]] <= jit_sum;
            jit_sq_held[rel_delay_half[2]] <= jit_sq;
        end
    end

    assign tag_start = start_held[rel_half];
    assign tag_seed = seed_held[rel_half];
    assign tag_taps = taps_held[rel_half];
    assign tag_offset = offset_held[rel_half];
    assign tag_zone = zone_held[rel_half];
    assign tag_closed = closed_held[rel_half];
    assign tag_jit_sum = jit_sum_held[rel_half];
    assign tag_jit_sq = jit_sq_held[rel_half];

endmodule
