// Peak search, interpolation and entry packing
module tce_peak (
    input             clk,
    input             rst,
    input             scan_en,
    input             done,
    input      [5:0]  offset,
    input      [3:0]  zone,
    input             closed,
    input             scan_start,
    input      [15:0] jit_sum,
    input      [23:0] jit_sq,
    output reg        pr_en,
    output reg [7:0]  pr_addr,
    input      [21:0] pr_data,
    output reg        wr_req,
    output     [9:0]  wr_index,
    output reg [63:0] wr_entry,
    output reg        wr_closed,
    input             wr_grant,
    output            peak_busy
);

    localparam IDLE   = 3'd0;
    localparam SEARCH = 3'd1;
    localparam HALF   = 3'd2;
    localparam DIVIDE = 3'd3;
    localparam PACK   = 3'd4;
    localparam WRITE  = 3'd5;

    reg [2:0] state;

    // Gate the unit while idle
    wire gclk;

    tce_clock_gate u_clock_gate (
        .clk     (clk),
        .en      (rst | done | (state != IDLE)),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    assign peak_busy = (state != IDLE);

    // Hold the record tag
    reg [5:0] offset_q;
    reg [3:0] zone_q;

    assign wr_index = {zone_q, offset_q};

    // Register the profile data, three cycles after the read
    reg        arrive_1;
    reg        arrive_2;
    reg        y_valid;
    reg [21:0] y_q;
    reg [7:0]  index;
    reg [21:0] y_prev;

    wire last_read = (pr_addr == 8'd191);
    wire last_data = y_valid & (index == 8'd191);

    // Track the maximum and its neighbours
    reg [21:0] y_max;
    reg [7:0]  m;
    reg [21:0] y_left;
    reg [21:0] y_right;
    reg        grab_right;

    wire signed [21:0] h = $signed(y_max) >>> 1;
    wire        new_max = (index == 8'd0) | ($signed(y_q) > $signed(y_max));

    // Track the half-height crossings
    reg [7:0]  l;
    reg [21:0] y_l;
    reg [21:0] y_l1;
    reg        l_found;
    reg        grab_l1;
    reg [7:0]  r;
    reg [21:0] y_r;
    reg [21:0] y_r1;
    reg        r_found;

    wire below = $signed(y_q) < h;
    wire left_side = (index < m);
    wire right_side = (index > m);

    // Select the divider operands: 0 fraction, 1 left crossing, 2 right crossing
    reg  [1:0] division;
    reg  [2:0] step;
    reg  [23:0] remainder;
    reg  [23:0] divisor;
    reg  [4:0]  quotient;
    reg         negative;

    wire signed [23:0] max_wide = {{2{y_max[21]}}, y_max};
    wire signed [23:0] left_wide = {{2{y_left[21]}}, y_left};
    wire signed [23:0] right_wide = {{2{y_right[21]}}, y_right};
    wire signed [23:0] half_wide = {{2{h[21]}}, h};
    wire signed [23:0] l_wide = {{2{y_l[21]}}, y_l};
    wire signed [23:0] l1_wide = {{2{y_l1[21]}}, y_l1};
    wire signed [23:0] r_wide = {{2{y_r[21]}}, y_r};
    wire signed [23:0] r1_wide = {{2{y_r1[21]}}, y_r1};

    reg  signed [23:0] minuend;
    reg  signed [23:0] subtrahend;
    reg  signed [23:0] spread;

    always @(*) begin
        case (division)
            2'd0: begin
                minuend = right_wide;
                subtrahend = left_wide;
                spread = (max_wide - left_wide) + (max_wide - right_wide);
            end
            2'd1: begin
                minuend = half_wide;
                subtrahend = l_wide;
                spread = l1_wide - l_wide;
            end
            default: begin
                minuend = half_wide;
                subtrahend = r_wide;
                spread = r1_wide - r_wide;
            end
        endcase
    end

    wire signed [23:0] numerator = minuend - subtrahend;
    wire signed [23:0] numerator_neg = subtrahend - minuend;

    // Try a restoring step. The remainder stays below twice the divisor, under 2^24.
    wire signed [24:0] trial = $signed({1'b0, remainder}) - $signed({1'b0, divisor});
    wire        [23:0] kept = trial[24] ? remainder : trial[23:0];

    // Halve the five-bit quotient for the fraction, because floor(8a/d) = floor(floor(16a/d) / 2)
    wire [3:0]  frac_size = quotient[4:1];
    wire [11:0] frac = negative ? -{8'd0, frac_size} : {8'd0, frac_size};
    wire        edge_peak = (m == 8'd0) | (m == 8'd191);

    reg  [11:0] position;
    reg  [11:0] left_edge;
    reg  [11:0] right_edge;

    wire        positive_peak = ~y_max[21] & (|y_max);
    wire [11:0] width = positive_peak ? (right_edge - left_edge) : 12'd0;

    // Step the sequencer
    always @(posedge gclk) begin
        if (rst) begin
            state <= IDLE;
            pr_en <= 1'b0;
            wr_req <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (done) begin
                        pr_en <= 1'b1;
                        state <= SEARCH;
                    end
                end
                SEARCH: begin
                    if (pr_en & last_read) begin
                        pr_en <= 1'b0;
                    end
                    if (last_data) begin
                        pr_en <= 1'b1;
                        state <= HALF;
                    end
                end
                HALF: begin
                    if (pr_en & last_read) begin
                        pr_en <= 1'b0;
                    end
                    if (last_data) begin
                        state <= DIVIDE;
                    end
                end
                DIVIDE: begin
                    if ((step == 3'd6) & (division == 2'd2)) begin
                        state <= PACK;
                    end
                end
                PACK: begin
                    wr_req <= 1'b1;
                    state <= WRITE;
                end
                default: begin
                    if (wr_grant) begin
                        wr_req <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Latch the tag and jitter fields, then the peak fields
    always @(posedge gclk) begin
        if ((state == IDLE) & done) begin
            offset_q <= offset;
            zone_q <= zone;
            wr_entry[39:24] <= jit_sum;
            wr_entry[63:40] <= jit_sq;
        end
        if (state == PACK) begin
            wr_entry[11:0] <= position;
            wr_entry[23:12] <= width;
        end
    end

    // Close the held tag at a scan_start
    always @(posedge gclk) begin
        if (rst) begin
            wr_closed <= 1'b1;
        end else if ((state == IDLE) & done) begin
            wr_closed <= closed | scan_start;
        end else if (scan_start) begin
            wr_closed <= 1'b1;
        end
    end

    // Step the read address
    always @(posedge gclk) begin
        if ((state == IDLE) | last_data) begin
            pr_addr <= 8'd0;
        end else if (pr_en) begin
            pr_addr <= pr_addr + 8'd1;
        end
    end

    // Follow the read data
    always @(posedge gclk) begin
        if (rst) begin
            arrive_1 <= 1'b0;
            arrive_2 <= 1'b0;
            y_valid <= 1'b0;
        end else begin
            arrive_1 <= pr_en;
            arrive_2 <= arrive_1;
            y_valid <= arrive_2;
        end
    end

    always @(posedge gclk) begin
        y_q <= pr_data;
        if (y_valid) begin
            y_prev <= y_q;
        end
        if ((state == IDLE) | last_data) begin
            index <= 8'd0;
        end else if (y_valid) begin
            index <= index + 8'd1;
        end
    end

    // Find the first maximum and its neighbours in the first pass
    always @(posedge gclk) begin
        if ((state == SEARCH) & y_valid) begin
            if (new_max) begin
                y_max <= y_q;
                m <= index;
                y_left <= y_prev;
                grab_right <= 1'b1;
            end else if (grab_right) begin
                y_right <= y_q;
                grab_right <= 1'b0;
            end
        end
    end

    // Find the crossings below half height on either side of m in the second pass
    always @(posedge gclk) begin
        if (state == SEARCH) begin
            l_found <= 1'b0;
            r_found <= 1'b0;
        end else if ((state == HALF) & y_valid) begin
            if (left_side & below) begin
                l <= index;
                y_l <= y_q;
                l_found <= 1'b1;
                grab_l1 <= 1'b1;
            end else if (grab_l1) begin
                y_l1 <= y_q;
                grab_l1 <= 1'b0;
            end
            if (right_side & below & ~r_found) begin
                r <= index;
                y_r <= y_q;
                y_r1 <= y_prev;
                r_found <= 1'b1;
            end
        end
    end

    // Divide: load, five quotient steps, result
    always @(posedge gclk) begin
        if (state != DIVIDE) begin
            division <= 2'd0;
            step <= 3'd0;
        end else if (step == 3'd6) begin
            division <= division + 2'd1;
            step <= 3'd0;
        end else begin
            step <= step + 3'd1;
        end
    end

    always @(posedge gclk) begin
        if (state == DIVIDE) begin
            if (step == 3'd0) begin
                remainder <= numerator[23] ? numerator_neg : numerator;
                divisor <= spread;
                negative <= numerator[23];
                quotient <= 5'd0;
            end else if (step != 3'd6) begin
                remainder <= kept << 1;
                quotient <= {quotient[3:0], ~trial[24]};
            end
        end
    end

    // Store the result of each division
    always @(posedge gclk) begin
        if ((state == DIVIDE) & (step == 3'd6)) begin
            case (division)
                2'd0: position <= {m, 4'd0} + (edge_peak ? 12'd0 : frac);
                2'd1: left_edge <= l_found ? ({l, 4'd0} + {7'd0, quotient}) : 12'd0;
                default: right_edge <= r_found ? ({r, 4'd0} - {7'd0, quotient}) : 12'd3056;
            endcase
        end
    end

endmodule
