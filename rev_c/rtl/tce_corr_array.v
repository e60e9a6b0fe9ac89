// Correlation array with feeder and shadow chain
module tce_corr_array #(
    parameter LAGS = 96
) (
    input             clk,
    input             rst,
    input             scan_en,
    input             rel_valid,
    input             rel_half,
    input      [12:0] tag_start,
    input      [15:0] tag_seed,
    input      [15:0] tag_taps,
    input      [5:0]  tag_offset,
    input      [3:0]  tag_zone,
    input             tag_closed,
    input             scan_start,
    input      [15:0] tag_jit_sum,
    input      [23:0] tag_jit_sq,
    output reg [1:0]  free,
    output reg        rd_en,
    output reg        rd_half,
    output reg [10:0] rd_addr,
    input      [31:0] rd_data,
    output reg        pw_en,
    output reg [7:0]  pw_addr,
    output reg [21:0] pw_data,
    output reg        done,
    output reg [5:0]  done_offset,
    output reg [3:0]  done_zone,
    output reg        done_closed,
    output reg [15:0] done_jit_sum,
    output reg [23:0] done_jit_sq,
    output reg        array_busy
);

    localparam G = LAGS / 8;
    localparam P = (192 + LAGS - 1) / LAGS;

    // Restart a pass's pattern generator LEAD cycles before its first read.
    // The last group's oldest pattern bit at its first word is then s[0].
    localparam integer LEAD = 2 * G - 4;

    // Read pass 0 at the earliest 28 cycles after rel_valid
    localparam integer WAIT_CYCLES = 26 - LEAD;

    // Clock the cells until the last group's copy strobe has cleared
    localparam integer FLUSH_CYCLES = G + 7;

    localparam integer LAST_PASS_INDEX = P - 1;
    localparam integer LAST_LAG_INDEX = LAGS - 1;
    localparam integer LEAD_INDEX = LEAD - 1;
    localparam integer LAGS_INDEX = LAGS;

    localparam [4:0]  WAIT = WAIT_CYCLES[4:0];
    localparam [4:0]  FLUSH = FLUSH_CYCLES[4:0];
    localparam [2:0]  LAST_PASS = LAST_PASS_INDEX[2:0];
    localparam [6:0]  LAST_LAG = LAST_LAG_INDEX[6:0];
    localparam [10:0] LEAD_WORD = LEAD_INDEX[10:0];
    localparam [12:0] LAGS_13 = LAGS_INDEX[12:0];
    localparam [7:0]  LAGS_8 = LAGS_INDEX[7:0];

    // Hold the waiting record
    reg         pending;
    reg         pending_half;
    reg  [4:0]  wait_count;

    // Run the passes LEAD cycles ahead of the reads
    reg         ahead_active;
    reg         ahead_begin;
    reg  [10:0] ahead_word;
    reg  [2:0]  ahead_pass;
    reg         ahead_parity;
    reg         ahead_half;
    reg  [12:0] ahead_position;
    reg  [15:0] run_seed;
    reg  [15:3] run_taps;
    reg  [5:0]  run_offset;
    reg  [3:0]  run_zone;
    reg         run_closed;
    reg  [15:0] run_jit_sum;
    reg  [23:0] run_jit_sq;

    wire        ahead_last_pass = (ahead_pass == LAST_PASS);
    wire        ahead_pass_end = ahead_active & (ahead_word == 11'd2047);
    wire        ahead_free = ~ahead_active | (ahead_pass_end & ahead_last_pass);
    wire        record_begin = pending & (wait_count == 5'd0) & ahead_free;
    wire        pass_begin = ahead_pass_end & ~ahead_last_pass;

    always @(posedge clk) begin
        if (rst) begin
            pending <= 1'b0;
            wait_count <= 5'd0;
        end else if (rel_valid) begin
            pending <= 1'b1;
            wait_count <= WAIT;
        end else begin
            if (record_begin) begin
                pending <= 1'b0;
            end
            if (wait_count != 5'd0) begin
                wait_count <= wait_count - 5'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rel_valid) begin
            pending_half <= rel_half;
        end
    end

    // Step the passes of a record
    always @(posedge clk) begin
        if (rst) begin
            ahead_active <= 1'b0;
            ahead_begin <= 1'b0;
            ahead_parity <= 1'b0;
        end else begin
            ahead_begin <= record_begin | pass_begin;
            if (record_begin | pass_begin) begin
                ahead_parity <= ~ahead_parity;
            end
            if (record_begin) begin
                ahead_active <= 1'b1;
            end else if (ahead_pass_end & ahead_last_pass) begin
                ahead_active <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (record_begin) begin
            ahead_word <= 11'd0;
            ahead_pass <= 3'd0;
            ahead_half <= pending_half;
            // Start the stream LAGS - 1 samples past the window start, so that
            // every pass sees the pattern from s[0] whatever the window.
            ahead_position <= tag_start + LAGS_13 - 13'd1;
        end else if (pass_begin) begin
            ahead_word <= 11'd0;
            ahead_pass <= ahead_pass + 3'd1;
            ahead_position <= ahead_position + LAGS_13;
        end else if (ahead_active) begin
            ahead_word <= ahead_word + 11'd1;
        end
    end

    // Copy the tag when the record begins
    always @(posedge clk) begin
        if (record_begin) begin
            run_seed <= tag_seed;
            run_taps <= tag_taps[15:3];
            run_offset <= tag_offset;
            run_zone <= tag_zone;
            run_jit_sum <= tag_jit_sum;
            run_jit_sq <= tag_jit_sq;
        end
    end

    // Carry the closed mark with the tag
    // A scan_start in the copy cycle closes the copy, since the source sets its own mark too late.
    wire done_copy = pass_begin & (ahead_pass == LAST_PASS - 3'd1);
    always @(posedge clk) begin
        if (rst) begin
            run_closed <= 1'b1;
            done_closed <= 1'b1;
        end else begin
            if (record_begin) begin
                run_closed <= tag_closed | scan_start;
            end else if (scan_start) begin
                run_closed <= 1'b1;
            end
            if (done_copy) begin
                done_closed <= run_closed | scan_start;
            end else if (scan_start) begin
                done_closed <= 1'b1;
            end
        end
    end

    // Move the done fields out at the last pass. The next record's tag copy
    // comes before this record's done when records run back to back.
    always @(posedge clk) begin
        if (pass_begin & (ahead_pass == LAST_PASS - 3'd1)) begin
            done_offset <= run_offset;
            done_zone <= run_zone;
            done_jit_sum <= run_jit_sum;
            done_jit_sq <= run_jit_sq;
        end
    end

    // Read the half, one word a cycle
    reg  [10:0] read_count;
    reg         read_last_pass;
    reg  [1:0]  read_lane;
    reg         read_parity;

    wire        read_begin = ahead_active & (ahead_word == LEAD_WORD);
    wire        read_final = rd_en & (read_count == 11'd2047);

    always @(posedge clk) begin
        if (rst) begin
            rd_en <= 1'b0;
            free <= 2'b00;
        end else begin
            if (read_begin) begin
                rd_en <= 1'b1;
            end else if (read_final) begin
                rd_en <= 1'b0;
            end
            free[0] <= read_final & read_last_pass & ~rd_half;
            free[1] <= read_final & read_last_pass & rd_half;
        end
    end

    always @(posedge clk) begin
        if (read_begin) begin
            rd_half <= ahead_half;
            rd_addr <= ahead_position[12:2];
            read_count <= 11'd0;
            read_last_pass <= ahead_last_pass;
            read_lane <= ahead_position[1:0];
            read_parity <= ahead_parity;
        end else if (rd_en) begin
            rd_addr <= rd_addr + 11'd1;
            read_count <= read_count + 11'd1;
        end
    end

    // Gate the cells and feeder while idle
    reg  [4:0]  flush_count;

    always @(posedge clk) begin
        if (rst) begin
            flush_count <= 5'd0;
        end else if (rd_en) begin
            flush_count <= FLUSH;
        end else if (flush_count != 5'd0) begin
            flush_count <= flush_count - 5'd1;
        end
    end

    wire        cell_clk;

    tce_clock_gate u_cell_gate (
        .clk     (clk),
        .en      (rst | ahead_active | rd_en | (flush_count != 5'd0)),
        .test_en (scan_en),
        .gclk    (cell_clk)
    );

    // Generate the patterns of even and odd passes
    wire [3:0]  even_bits;
    wire [3:0]  odd_bits;

    tce_pattern_gen u_pattern_even (
        .clk     (cell_clk),
        .restart (ahead_begin & ~ahead_parity),
        .advance (1'b1),
        .seed    (run_seed),
        .taps    ({run_taps, 3'd0}),
        .bits    (even_bits)
    );

    tce_pattern_gen u_pattern_odd (
        .clk     (cell_clk),
        .restart (ahead_begin & ahead_parity),
        .advance (1'b1),
        .seed    (run_seed),
        .taps    ({run_taps, 3'd0}),
        .bits    (odd_bits)
    );

    // Rotate the read words into the sample stream
    reg  [2:0]  stage_valid;
    reg  [2:0]  stage_first;
    reg  [2:0]  stage_last;
    reg  [31:0] read_word;
    reg  [31:0] previous_word;
    reg  [31:0] first_word;
    reg         previous_first;
    reg         tail;
    reg  [1:0]  lane_held;
    reg         parity_held;
    reg  [31:0] feed_x;
    reg         feed_first;
    reg         feed_last;
    reg         feed_parity;
    reg  [3:0]  feed_even;
    reg  [3:0]  feed_odd;

    // Take the last word's upper lanes from the pass's first read
    wire [31:0] next_word = tail ? first_word : read_word;
    wire [63:0] word_pair = {next_word, previous_word};
    wire [31:0] rotated = word_pair[8 * lane_held +: 32];

    always @(posedge cell_clk) begin
        if (rst) begin
            stage_valid <= 3'd0;
            stage_first <= 3'd0;
            stage_last <= 3'd0;
            previous_first <= 1'b0;
            tail <= 1'b0;
            feed_first <= 1'b0;
            feed_last <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[1:0], rd_en};
            stage_first <= {stage_first[1:0], rd_en & (read_count == 11'd0)};
            stage_last <= {stage_last[1:0], read_final};
            previous_first <= stage_first[2];
            tail <= stage_last[2];
            feed_first <= stage_valid[2] & previous_first;
            feed_last <= tail;
        end
    end

    always @(posedge cell_clk) begin
        read_word <= rd_data;
        previous_word <= read_word;
        if (stage_first[2]) begin
            first_word <= read_word;
            lane_held <= read_lane;
            parity_held <= read_parity;
        end
        feed_x <= rotated;
        feed_parity <= parity_held;
        feed_even <= even_bits;
        feed_odd <= odd_bits;
    end

    // Build the groups of eight lags, west to east
    wire [31:0] group_x [0:G-1];
    wire [3:0]  group_even [0:G-1];
    wire [3:0]  group_odd [0:G-1];
    wire [G-1:0] group_first;
    wire [G-1:0] group_last;
    wire [G-1:0] group_parity;
    wire [G-1:0] group_copy;
    wire [21:0] shadow_link [0:LAGS];

    reg         drain_active;

    assign group_x[0] = feed_x;
    assign group_even[0] = feed_even;
    assign group_odd[0] = feed_odd;
    assign group_first[0] = feed_first;
    assign group_last[0] = feed_last;
    assign group_parity[0] = feed_parity;
    assign shadow_link[0] = 22'd0;

    genvar g;
    genvar i;
    generate
        for (g = 0; g < G; g = g + 1) begin : g_group
            reg  [31:0] x;
            reg  [7:0]  even_recent;
            reg  [7:0]  odd_recent;
            reg  [10:0] history;
            reg         first;
            reg         last;
            reg         term_first;
            reg         term_last;
            reg         copy;
            wire [11:0] even_next = {group_even[g], even_recent};
            wire [11:0] odd_next = {group_odd[g], odd_recent};
            wire        shadow_clk;

            // Delay samples one cycle, pattern three cycles
            always @(posedge cell_clk) begin
                x <= group_x[g];
                even_recent <= even_next[11:4];
                odd_recent <= odd_next[11:4];
            end

            // Select the pattern of the word's pass ahead of the cells
            always @(posedge cell_clk) begin
                history <= group_parity[g] ? odd_next[10:0] : even_next[10:0];
            end

            always @(posedge cell_clk) begin
                if (rst) begin
                    first <= 1'b0;
                    last <= 1'b0;
                    term_first <= 1'b0;
                    term_last <= 1'b0;
                    copy <= 1'b0;
                end else begin
                    first <= group_first[g];
                    last <= group_last[g];
                    term_first <= first;
                    term_last <= last;
                    copy <= term_last;
                end
            end

            assign group_copy[g] = copy;

            // Pass samples, pattern and strobes east
            if (g < G - 1) begin : g_east
                reg  [3:0]  even_oldest;
                reg  [3:0]  odd_oldest;
                reg         parity;

                always @(posedge cell_clk) begin
                    even_oldest <= even_recent[3:0];
                    odd_oldest <= odd_recent[3:0];
                    parity <= group_parity[g];
                end

                assign group_x[g + 1] = x;
                assign group_even[g + 1] = even_oldest;
                assign group_odd[g + 1] = odd_oldest;
                assign group_first[g + 1] = first;
                assign group_last[g + 1] = last;
                assign group_parity[g + 1] = parity;
            end

            tce_clock_gate u_shadow_gate (
                .clk     (clk),
                .en      (rst | copy | drain_active),
                .test_en (scan_en),
                .gclk    (shadow_clk)
            );

            // Give lag 8g + i history bits 7 - i to 10 - i
            for (i = 0; i < 8; i = i + 1) begin : g_cell
                tce_lag_cell u_cell (
                    .clk        (cell_clk),
                    .shadow_clk (shadow_clk),
                    .rst        (rst),
                    .scan_en    (scan_en),
                    .x          (x),
                    .pattern    (history[10 - i:7 - i]),
                    .load       (term_first),
                    .copy       (copy),
                    .shadow_in  (shadow_link[8 * g + i]),
                    .shadow_out (shadow_link[8 * g + i + 1])
                );
            end
        end
    endgenerate

    // Drain the shadow chain into the profile store, east end first
    reg  [6:0]  drain_count;
    reg  [7:0]  drain_addr;
    reg  [7:0]  drain_base;
    reg  [2:0]  drain_pass;
    reg         write_last;

    wire        drain_end = drain_active & (drain_count == LAST_LAG);

    always @(posedge clk) begin
        if (rst) begin
            drain_active <= 1'b0;
            drain_pass <= 3'd0;
            drain_base <= 8'd0;
            pw_en <= 1'b0;
            write_last <= 1'b0;
            done <= 1'b0;
        end else begin
            if (group_copy[G - 1]) begin
                drain_active <= 1'b1;
            end else if (drain_end) begin
                drain_active <= 1'b0;
            end
            if (drain_end) begin
                if (drain_pass == LAST_PASS) begin
                    drain_pass <= 3'd0;
                    drain_base <= 8'd0;
                end else begin
                    drain_pass <= drain_pass + 3'd1;
                    drain_base <= drain_base + LAGS_8;
                end
            end
            pw_en <= drain_active & (drain_addr < 8'd192);
            write_last <= drain_end & (drain_pass == LAST_PASS);
            done <= write_last;
        end
    end

    always @(posedge clk) begin
        if (group_copy[G - 1]) begin
            drain_count <= 7'd0;
            drain_addr <= drain_base + LAGS_8 - 8'd1;
        end else if (drain_active) begin
            drain_count <= drain_count + 7'd1;
            drain_addr <= drain_addr - 8'd1;
        end
        pw_addr <= drain_addr;
        pw_data <= shadow_link[LAGS];
    end

    // Count records released and not yet done
    reg  [1:0]  in_flight;
    wire [1:0]  in_flight_next = in_flight + {1'b0, rel_valid} - {1'b0, done};

    always @(posedge clk) begin
        if (rst) begin
            in_flight <= 2'd0;
            array_busy <= 1'b0;
        end else begin
            in_flight <= in_flight_next;
            array_busy <= (in_flight_next != 2'd0);
        end
    end

endmodule
