// Least-squares fit and target mapping
module tce_lsq (
    input             clk,
    input             rst,
    input             scan_en,
    input             fit_start,
    input      [3:0]  fit_zone,
    input      [11:0] lp_base,
    input      [15:0] lp_gain,
    input      [11:0] wc_base,
    input      [15:0] wc_gain,
    input      [63:0] zone_valid,
    output reg        fit_req,
    output     [9:0]  fit_index,
    input             fit_grant,
    input      [63:0] fit_data,
    output reg        tgt_valid,
    output reg [11:0] tgt_laser_power,
    output reg [11:0] tgt_write_current,
    output reg [15:0] fit_slope,
    output reg [15:0] fit_curve,
    output reg [6:0]  fit_count,
    output reg        fit_busy,
    output reg        fit_failed,
    output reg        fit_done,
    output reg        fit_error
);

    localparam IDLE   = 3'd0;
    localparam SCAN   = 3'd1;
    localparam DRAIN  = 3'd2;
    localparam SOLVE  = 3'd3;
    localparam DIVIDE = 3'd4;
    localparam MAP    = 3'd5;
    localparam COMMIT = 3'd6;
    localparam FINISH = 3'd7;

    reg [2:0] state;

    // Gate the unit while idle
    wire gclk;

    tce_clock_gate u_clock_gate (
        .clk     (clk),
        .en      (rst | fit_start | (state != IDLE)),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    wire start = fit_start & ((state == IDLE) | (state == FINISH));

    // Take the zone, flags and mapping at the start
    reg [3:0]  zone;
    reg [63:0] mask;
    reg [11:0] lp_base_q;
    reg [15:0] lp_gain_q;
    reg [11:0] wc_base_q;
    reg [15:0] wc_gain_q;

    always @(posedge gclk) begin
        if (start) begin
            zone <= fit_zone;
            mask <= zone_valid;
            lp_base_q <= lp_base;
            lp_gain_q <= lp_gain;
            wc_base_q <= wc_base;
            wc_gain_q <= wc_gain;
        end
    end

    // Walk the offsets, stepping the powers of u = offset - 32 by finite differences
    reg  [5:0]  offset;
    reg  [10:0] square;
    reg  [16:0] cube;
    reg  [20:0] fourth;

    wire [5:0]  u = {~offset[5], offset[4:0]};

    wire [10:0] square_step = square + {{4{u[5]}}, u, 1'b0} + 11'd1;
    wire [16:0] cube_step = cube + {5'd0, square, 1'b0} + {6'd0, square}
                          + {{10{u[5]}}, u, 1'b0} + {{11{u[5]}}, u} + 17'd1;
    wire [20:0] fourth_step = fourth + {{2{cube[16]}}, cube, 2'b00} + {8'd0, square, 2'b00}
                            + {9'd0, square, 1'b0} + {{13{u[5]}}, u, 2'b00} + 21'd1;

    wire take = fit_req & fit_grant;
    wire advance = (state == SCAN) & (~fit_req | fit_grant);
    wire last_offset = (offset == 6'd63);

    assign fit_index = {zone, offset};

    always @(posedge gclk) begin
        if (start) begin
            offset <= 6'd0;
            square <= 11'd1024;
            cube <= 17'h18000;
            fourth <= 21'h100000;
        end else if (advance & ~last_offset) begin
            offset <= offset + 6'd1;
            square <= square_step;
            cube <= cube_step;
            fourth <= fourth_step;
        end
    end

    // Sum the powers of u over the valid offsets
    reg [6:0]  s0;
    reg [12:0] s1;
    reg [16:0] s2;
    reg [22:0] s3;
    reg [26:0] s4;
    reg [17:0] t0;
    reg [23:0] t1;
    reg [27:0] t2;

    always @(posedge gclk) begin
        if (start) begin
            s0 <= 7'd0;
            s1 <= 13'd0;
            s2 <= 17'd0;
            s3 <= 23'd0;
            s4 <= 27'd0;
        end else if (take) begin
            s0 <= s0 + 7'd1;
            s1 <= s1 + {{7{u[5]}}, u};
            s2 <= s2 + {6'd0, square};
            s3 <= s3 + {{6{cube[16]}}, cube};
            s4 <= s4 + {6'd0, fourth};
        end
    end

    // Sum the positions: read data two cycles after the grant, then products, then sums
    reg  [3:0]  pending;
    reg  [5:0]  u_pipe [0:2];
    reg  [10:0] square_pipe [0:2];
    reg  [11:0] p_q;
    reg  [11:0] p_3;
    reg  [17:0] up_3;
    reg  [22:0] square_p_3;

    wire signed [17:0] up_next = $signed(u_pipe[2]) * $signed({1'b0, p_q});
    wire        [22:0] square_p_next = square_pipe[2] * p_q;

    always @(posedge gclk) begin
        if (rst) begin
            pending <= 4'd0;
        end else begin
            pending <= {pending[2:0], take};
        end
    end

    always @(posedge gclk) begin
        u_pipe[0] <= u;
        u_pipe[1] <= u_pipe[0];
        u_pipe[2] <= u_pipe[1];
        square_pipe[0] <= square;
        square_pipe[1] <= square_pipe[0];
        square_pipe[2] <= square_pipe[1];
        p_q <= fit_data[11:0];
        p_3 <= p_q;
        up_3 <= up_next;
        square_p_3 <= square_p_next;
    end

    always @(posedge gclk) begin
        if (start) begin
            t0 <= 18'd0;
            t1 <= 24'd0;
            t2 <= 28'd0;
        end else if (pending[3]) begin
            t0 <= t0 + {6'd0, p_3};
            t1 <= t1 + {{6{up_3[17]}}, up_3};
            t2 <= t2 + {5'd0, square_p_3};
        end
    end

    // Decode the multiply-accumulate steps: 0 to 20 solve, 21 and 22 map the targets.
    // Each row gives x, y, the target (cofactor, det, nb, nc), subtract and load.
    // Steps 21 and 22 reuse nc and nb, which the divisions have finished with.
    reg  [4:0] mac_step;
    reg  [1:0] phase;
    reg  [2:0] x_sel;
    reg  [2:0] y_sel;
    reg  [1:0] target;
    reg        negate;
    reg        load;

    always @(*) begin
        case (mac_step)
            // A1 = S2 S4 - S3^2
            5'd0:    {x_sel, y_sel, target, negate, load} = {3'd2, 3'd3, 2'd0, 1'b0, 1'b1};
            5'd1:    {x_sel, y_sel, target, negate, load} = {3'd3, 3'd2, 2'd0, 1'b1, 1'b0};
            // D = S0 A1
            5'd2:    {x_sel, y_sel, target, negate, load} = {3'd0, 3'd4, 2'd1, 1'b0, 1'b1};
            // A2 = S1 S4 - S2 S3
            5'd3:    {x_sel, y_sel, target, negate, load} = {3'd1, 3'd3, 2'd0, 1'b0, 1'b1};
            5'd4:    {x_sel, y_sel, target, negate, load} = {3'd2, 3'd2, 2'd0, 1'b1, 1'b0};
            // D -= S1 A2
            5'd5:    {x_sel, y_sel, target, negate, load} = {3'd1, 3'd4, 2'd1, 1'b1, 1'b0};
            // Nb = -T0 A2
            5'd6:    {x_sel, y_sel, target, negate, load} = {3'd4, 3'd4, 2'd2, 1'b1, 1'b1};
            // A3 = S1 S3 - S2^2
            5'd7:    {x_sel, y_sel, target, negate, load} = {3'd1, 3'd2, 2'd0, 1'b0, 1'b1};
            5'd8:    {x_sel, y_sel, target, negate, load} = {3'd2, 3'd1, 2'd0, 1'b1, 1'b0};
            // D += S2 A3
            5'd9:    {x_sel, y_sel, target, negate, load} = {3'd2, 3'd4, 2'd1, 1'b0, 1'b0};
            // Nc = T0 A3
            5'd10:   {x_sel, y_sel, target, negate, load} = {3'd4, 3'd4, 2'd3, 1'b0, 1'b1};
            // B2 = S0 S4 - S2^2
            5'd11:   {x_sel, y_sel, target, negate, load} = {3'd0, 3'd3, 2'd0, 1'b0, 1'b1};
            5'd12:   {x_sel, y_sel, target, negate, load} = {3'd2, 3'd1, 2'd0, 1'b1, 1'b0};
            // Nb += T1 B2
            5'd13:   {x_sel, y_sel, target, negate, load} = {3'd5, 3'd4, 2'd2, 1'b0, 1'b0};
            // B3 = S0 S3 - S1 S2
            5'd14:   {x_sel, y_sel, target, negate, load} = {3'd0, 3'd2, 2'd0, 1'b0, 1'b1};
            5'd15:   {x_sel, y_sel, target, negate, load} = {3'd1, 3'd1, 2'd0, 1'b1, 1'b0};
            // Nb -= T2 B3
            5'd16:   {x_sel, y_sel, target, negate, load} = {3'd6, 3'd4, 2'd2, 1'b1, 1'b0};
            // Nc -= T1 B3
            5'd17:   {x_sel, y_sel, target, negate, load} = {3'd5, 3'd4, 2'd3, 1'b1, 1'b0};
            // C3 = S0 S2 - S1^2
            5'd18:   {x_sel, y_sel, target, negate, load} = {3'd0, 3'd1, 2'd0, 1'b0, 1'b1};
            5'd19:   {x_sel, y_sel, target, negate, load} = {3'd1, 3'd0, 2'd0, 1'b1, 1'b0};
            // Nc += T2 C3
            5'd20:   {x_sel, y_sel, target, negate, load} = {3'd6, 3'd4, 2'd3, 1'b0, 1'b0};
            // LP_GAIN c_q into nc
            5'd21:   {x_sel, y_sel, target, negate, load} = {3'd7, 3'd5, 2'd3, 1'b0, 1'b1};
            // WC_GAIN b_q into nb
            default: {x_sel, y_sel, target, negate, load} = {3'd7, 3'd5, 2'd2, 1'b0, 1'b1};
        endcase
    end

    // Select the operands: x is S0 to S3, T0 to T2 or a gain, and y is S1 to S4, the cofactor or a quotient
    reg  [47:0] cofactor;
    reg  [63:0] det;
    reg  [63:0] nb;
    reg  [63:0] nc;
    reg  [15:0] slope_q;
    reg  [15:0] curve_q;

    wire        laser_step = mac_step[0];
    reg  [31:0] x_next;
    reg  [47:0] y_next;

    always @(*) begin
        case (x_sel)
            3'd0:    x_next = {25'd0, s0};
            3'd1:    x_next = {{19{s1[12]}}, s1};
            3'd2:    x_next = {15'd0, s2};
            3'd3:    x_next = {{9{s3[22]}}, s3};
            3'd4:    x_next = {14'd0, t0};
            3'd5:    x_next = {{8{t1[23]}}, t1};
            3'd6:    x_next = {4'd0, t2};
            default: x_next = laser_step ? {{16{lp_gain_q[15]}}, lp_gain_q} : {{16{wc_gain_q[15]}}, wc_gain_q};
        endcase
        case (y_sel)
            3'd0:    y_next = {{35{s1[12]}}, s1};
            3'd1:    y_next = {31'd0, s2};
            3'd2:    y_next = {{25{s3[22]}}, s3};
            3'd3:    y_next = {21'd0, s4};
            3'd4:    y_next = cofactor;
            default: y_next = laser_step ? {{32{curve_q[15]}}, curve_q} : {{32{slope_q[15]}}, slope_q};
        endcase
    end

    // Multiply in three stages: operands, six 32 x 9 partial products, their sum
    wire        mac_active = (state == SOLVE) | (state == MAP);
    reg  [31:0] x_q;
    reg  [47:0] y_q;
    reg  [40:0] partial [0:5];
    reg  [63:0] product;

    integer c;
    reg  signed [8:0]  chunk;
    reg  signed [40:0] partial_next [0:5];
    reg         [63:0] product_next;

    always @(*) begin
        for (c = 0; c < 6; c = c + 1) begin
            if (c == 5) begin
                chunk = {y_q[47], y_q[47:40]};
            end else begin
                chunk = {1'b0, y_q[8 * c +: 8]};
            end
            partial_next[c] = $signed(x_q) * chunk;
        end
        product_next = 64'd0;
        for (c = 0; c < 6; c = c + 1) begin
            product_next = product_next + ({{23{partial[c][40]}}, partial[c]} << (8 * c));
        end
    end

    always @(posedge gclk) begin
        if (mac_active) begin
            x_q <= x_next;
            y_q <= y_next;
            for (c = 0; c < 6; c = c + 1) begin
                partial[c] <= partial_next[c];
            end
            product <= product_next;
        end
    end

    // Accumulate into the target in the fourth cycle of a step
    reg  [63:0] target_value;

    always @(*) begin
        case (target)
            2'd0:    target_value = {{16{cofactor[47]}}, cofactor};
            2'd1:    target_value = det;
            2'd2:    target_value = nb;
            default: target_value = nc;
        endcase
    end

    wire [63:0] base = load ? 64'd0 : target_value;
    wire [63:0] result = negate ? (base - product) : (base + product);
    wire        write_back = mac_active & (phase == 2'd3);

    always @(posedge gclk) begin
        if (write_back) begin
            case (target)
                2'd0:    cofactor <= result[47:0];
                2'd1:    det <= result;
                2'd2:    nb <= result;
                default: nc <= result;
            endcase
        end
    end

    // Divide trunc(2^F |N| / D), with F = 8 for the slope and 12 for the curve
    reg         curve_pass;
    reg  [4:0]  div_count;
    reg  [59:0] remainder;
    reg  [16:0] low;
    reg         div_negative;
    reg         overflow;

    wire [63:0] dividend = curve_pass ? nc : nb;
    wire [63:0] magnitude = dividend[63] ? (64'd0 - dividend) : dividend;
    // Count 1 compares 2^F |N| / 2^17 with D, and saturates the quotient when it is not below
    wire [61:0] trial_base = (div_count == 5'd1) ? {2'b00, remainder} : {1'b0, remainder, low[16]};
    wire [61:0] trial = trial_base - {2'b00, det[59:0]};
    wire        fits = ~trial[61];

    // Saturate the quotient to 16 signed bits
    wire        big_positive = low[16] | low[15];
    wire        big_negative = low[16] | (low[15] & (|low[14:0]));
    wire [15:0] low_neg = 16'd0 - low[15:0];
    reg  [15:0] quotient;

    always @(*) begin
        if (div_negative) begin
            quotient = (overflow | big_negative) ? 16'h8000 : low_neg;
        end else begin
            quotient = (overflow | big_positive) ? 16'h7fff : low[15:0];
        end
    end

    always @(posedge gclk) begin
        if (state == DIVIDE) begin
            if (div_count == 5'd0) begin
                remainder <= curve_pass ? {1'b0, magnitude[63:5]} : {5'd0, magnitude[63:9]};
                low <= curve_pass ? {magnitude[4:0], 12'd0} : {magnitude[8:0], 8'd0};
                div_negative <= dividend[63];
            end else if (div_count == 5'd1) begin
                overflow <= fits;
            end else if (div_count != 5'd19) begin
                remainder <= fits ? trial[59:0] : {remainder[58:0], low[16]};
                low <= {low[15:0], fits};
            end else if (curve_pass) begin
                curve_q <= quotient;
            end else begin
                slope_q <= quotient;
            end
        end
    end

    // Map the gain products to the targets
    wire [24:0] laser_sum = {nc[31], nc[31:8]} + {13'd0, lp_base_q};
    wire [24:0] current_sum = {nb[31], nb[31:8]} + {13'd0, wc_base_q};
    wire [11:0] laser = laser_sum[24] ? 12'd0 : ((laser_sum[23:12] != 12'd0) ? 12'hfff : laser_sum[11:0]);
    wire [11:0] current = current_sum[24] ? 12'd0 : ((current_sum[23:12] != 12'd0) ? 12'hfff : current_sum[11:0]);

    // Step the sequencer
    always @(posedge gclk) begin
        if (rst) begin
            state <= IDLE;
            fit_req <= 1'b0;
            fit_busy <= 1'b0;
            fit_failed <= 1'b0;
            fit_done <= 1'b0;
            fit_error <= 1'b0;
            tgt_valid <= 1'b0;
            tgt_laser_power <= 12'd0;
            tgt_write_current <= 12'd0;
            fit_slope <= 16'd0;
            fit_curve <= 16'd0;
            fit_count <= 7'd0;
        end else begin
            fit_done <= 1'b0;
            fit_error <= 1'b0;
            tgt_valid <= 1'b0;
            if (start) begin
                fit_req <= zone_valid[0];
                fit_busy <= 1'b1;
                state <= SCAN;
            end else begin
                case (state)
                    SCAN: begin
                        if (advance) begin
                            if (last_offset) begin
                                fit_req <= 1'b0;
                                state <= DRAIN;
                            end else begin
                                fit_req <= mask[offset + 6'd1];
                            end
                        end
                    end
                    DRAIN: begin
                        if (pending == 4'd0) begin
                            if (s0 < 7'd3) begin
                                fit_error <= 1'b1;
                                fit_failed <= 1'b1;
                                fit_count <= s0;
                                fit_busy <= 1'b0;
                                state <= FINISH;
                            end else begin
                                state <= SOLVE;
                            end
                        end
                    end
                    SOLVE: begin
                        if (write_back & (mac_step == 5'd20)) begin
                            state <= DIVIDE;
                        end
                    end
                    DIVIDE: begin
                        if (curve_pass & (div_count == 5'd19)) begin
                            state <= MAP;
                        end
                    end
                    MAP: begin
                        if (write_back & (mac_step == 5'd22)) begin
                            state <= COMMIT;
                        end
                    end
                    COMMIT: begin
                        tgt_valid <= 1'b1;
                        tgt_laser_power <= laser;
                        tgt_write_current <= current;
                        fit_slope <= slope_q;
                        fit_curve <= curve_q;
                        fit_count <= s0;
                        fit_failed <= 1'b0;
                        fit_done <= 1'b1;
                        fit_busy <= 1'b0;
                        state <= FINISH;
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    // Count the steps
    always @(posedge gclk) begin
        if (state == DRAIN) begin
            mac_step <= 5'd0;
            phase <= 2'd0;
        end else if (state == DIVIDE) begin
            mac_step <= 5'd21;
            phase <= 2'd0;
        end else if (mac_active) begin
            phase <= phase + 2'd1;
            if (phase == 2'd3) begin
                mac_step <= mac_step + 5'd1;
            end
        end
    end

    always @(posedge gclk) begin
        if (state != DIVIDE) begin
            curve_pass <= 1'b0;
            div_count <= 5'd0;
        end else if (div_count == 5'd19) begin
            curve_pass <= 1'b1;
            div_count <= 5'd0;
        end else begin
            div_count <= div_count + 5'd1;
        end
    end

endmodule
