// Timing-error detector
module tce_ted (
    input             clk,
    input             rst,
    input      [31:0] x,
    input             x_valid,
    input      [3:0]  pat,
    input             locked,
    input             rec_clear,
    input             rec_acc,
    input      [1:0]  cfg_ted_shift,
    output reg        err_valid,
    output reg [11:0] err,
    output     [15:0] jit_sum,
    output     [23:0] jit_sq
);

    // Keep the last sample and pattern bit of the cycle before
    reg [7:0] last_sample;
    reg       last_bit;

    always @(posedge clk) begin
        if (x_valid) begin
            last_sample <= x[31:24];
            last_bit <= pat[3];
        end
    end

    wire [39:0] samples = {x, last_sample};
    wire [4:0]  bits = {pat, last_bit};

    // Form the transition error of each lane
    wire [39:0] error_next;
    wire [3:0]  lane_transition;

    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : g_lane
            wire [7:0]        earlier = samples[8 * l +: 8];
            wire [7:0]        later = samples[8 * l + 8 +: 8];
            wire signed [9:0] pair = $signed({{2{earlier[7]}}, earlier}) + $signed({{2{later[7]}}, later});
            wire signed [9:0] error = bits[l + 1] ? pair : -pair;

            assign lane_transition[l] = bits[l + 1] ^ bits[l];
            assign error_next[10 * l +: 10] = lane_transition[l] ? error : 10'sd0;
        end
    endgenerate

    reg [39:0] lane_error;
    reg        any_transition;
    reg        locked_2;
    reg        clear_2;
    reg        acc_2;

    always @(posedge clk) begin
        lane_error <= error_next;
        any_transition <= |lane_transition;
        clear_2 <= rec_clear;
        acc_2 <= rec_acc;
        if (rst) begin
            locked_2 <= 1'b0;
        end else begin
            locked_2 <= locked;
        end
    end

    // Sum, shift and saturate the cycle error
    wire [47:0] error_wide = {{2{lane_error[39]}}, lane_error[39:30], {2{lane_error[29]}}, lane_error[29:20],
                              {2{lane_error[19]}}, lane_error[19:10], {2{lane_error[9]}}, lane_error[9:0]};
    wire [11:0] cycle_sum = error_wide[11:0] + error_wide[23:12] + error_wide[35:24] + error_wide[47:36];
    wire signed [14:0] shifted = $signed({{3{cycle_sum[11]}}, cycle_sum}) <<< cfg_ted_shift;
    wire        over_high = ~shifted[14] & (shifted[13:11] != 3'b000);
    wire        over_low = shifted[14] & (shifted[13:11] != 3'b111);
    wire [11:0] saturated = over_high ? 12'h7ff : (over_low ? 12'h800 : shifted[11:0]);
    wire        valid_next = locked_2 & any_transition;

    always @(posedge clk) begin
        if (rst) begin
            err_valid <= 1'b0;
            err <= 12'd0;
        end else begin
            err_valid <= valid_next;
            err <= valid_next ? saturated : 12'd0;
        end
    end

    // Square the lane errors for the record sums
    wire [63:0] square_next;

    generate
        for (l = 0; l < 4; l = l + 1) begin : g_square
            wire [16:0] error = {{7{lane_error[10 * l + 9]}}, lane_error[10 * l +: 10]};
            wire [16:0] square = error * error;

            // Drop bit 1, which is 0 in every square
            assign square_next[16 * l +: 16] = {square[16:2], square[0]};
        end
    endgenerate

    reg [63:0] lane_square;
    reg [11:0] sum_3;
    reg        clear_3;
    reg        acc_3;

    always @(posedge clk) begin
        lane_square <= square_next;
        sum_3 <= cycle_sum;
        clear_3 <= clear_2;
        acc_3 <= acc_2;
    end

    // Restore bit 1 and add the four squares
    wire [75:0] square_full;

    generate
        for (l = 0; l < 4; l = l + 1) begin : g_restore
            assign square_full[19 * l +: 19] = {2'b00, lane_square[16 * l + 1 +: 15], 1'b0, lane_square[16 * l]};
        end
    endgenerate

    reg [18:0] square_sum_4;
    reg [11:0] sum_4;
    reg        clear_4;
    reg        acc_4;

    always @(posedge clk) begin
        square_sum_4 <= square_full[18:0] + square_full[37:19] + square_full[56:38] + square_full[75:57];
        sum_4 <= sum_3;
        clear_4 <= clear_3;
        acc_4 <= acc_3;
    end

    // Accumulate over the record, loading on its first word
    reg [22:0] total_sum;
    reg [29:0] total_square;

    always @(posedge clk) begin
        if (acc_4) begin
            if (clear_4) begin
                total_sum <= {{11{sum_4[11]}}, sum_4};
                total_square <= {11'd0, square_sum_4};
            end else begin
                total_sum <= total_sum + {{11{sum_4[11]}}, sum_4};
                total_square <= total_square + {11'd0, square_sum_4};
            end
        end
    end

    // Scale and saturate: the sum over 8 to 16 signed bits, the squares over 16 to 24 bits
    wire [19:0] sum_scaled = total_sum[22:3];
    wire        sum_high = ~sum_scaled[19] & (sum_scaled[18:15] != 4'b0000);
    wire        sum_low = sum_scaled[19] & (sum_scaled[18:15] != 4'b1111);

    assign jit_sum = sum_high ? 16'h7fff : (sum_low ? 16'h8000 : sum_scaled[15:0]);
    assign jit_sq = (total_square[29:28] != 2'b00) ? 24'hffffff : total_square[27:4];

endmodule
