// Correlation lag cell
module tce_lag_cell (
    input             clk,
    input             shadow_clk,
    input             rst,
    input             scan_en,
    input      [31:0] x,
    input      [3:0]  pattern,
    input             load,
    input             copy,
    input      [21:0] shadow_in,
    output reg [21:0] shadow_out
);

    // A pass adds 2,048 terms, each offset by +512, so the load adds -2^20 to the first
    localparam [10:0] PASS_START_HIGH = 11'h600;

    reg  [10:0] term;
    reg  [10:0] accumulator_low;
    reg  [10:0] accumulator_high;

    // Negate by inverting and adding one
    wire [7:0]  flipped0 = x[7:0] ^ {8{~pattern[0]}};
    wire [7:0]  flipped1 = x[15:8] ^ {8{~pattern[1]}};
    wire [7:0]  flipped2 = x[23:16] ^ {8{~pattern[2]}};
    wire [7:0]  flipped3 = x[31:24] ^ {8{~pattern[3]}};
    wire [2:0]  negated = {2'd0, ~pattern[0]} + {2'd0, ~pattern[1]} + {2'd0, ~pattern[2]} + {2'd0, ~pattern[3]};

    // Offset each lane by +128, which inverts its sign bit
    wire [8:0]  pair_low = {1'b0, ~flipped0[7], flipped0[6:0]} + {1'b0, ~flipped1[7], flipped1[6:0]};
    wire [8:0]  pair_high = {1'b0, ~flipped2[7], flipped2[6:0]} + {1'b0, ~flipped3[7], flipped3[6:0]};

    // Add the term to the low 11 bits
    // A term is at most 1,024, so a load never carries and the low bits start
    // from the term alone.
    wire [11:0] low_sum = {1'b0, load ? 11'd0 : accumulator_low} + {1'b0, term};
    wire        carry = low_sum[11];

    always @(posedge clk) begin
        term <= {2'd0, pair_low} + {2'd0, pair_high} + {8'd0, negated};
        accumulator_low <= low_sum[10:0];
    end

    // Count the carries in the upper 11 bits, clocked only on a load or a carry
    // The accumulator never falls within a pass, so the upper bits move in at
    // most one cycle in two. The gate is open in reset, as every gate is.
    wire        high_clk;

    tce_clock_gate u_high_gate (
        .clk     (clk),
        .en      (rst | load | carry),
        .test_en (scan_en),
        .gclk    (high_clk)
    );

    always @(posedge high_clk) begin
        accumulator_high <= load ? PASS_START_HIGH : accumulator_high + {10'd0, carry};
    end

    // Copy at the pass end, shift east to drain
    always @(posedge shadow_clk) begin
        shadow_out <= copy ? {accumulator_high, accumulator_low} : shadow_in;
    end

endmodule
