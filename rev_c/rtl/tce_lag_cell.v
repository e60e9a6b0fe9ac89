// Correlation lag cell
module tce_lag_cell (
    input             clk,
    input             shadow_clk,
    input      [31:0] x,
    input      [3:0]  pattern,
    input             load,
    input             copy,
    input      [21:0] shadow_in,
    output reg [21:0] shadow_out
);

    // A pass adds 2,048 terms, each offset by +512, so the load adds -2^20 to the first
    localparam [21:0] PASS_START = 22'h300000;

    reg  [10:0] term;
    reg  [21:0] accumulator;

    // Negate by inverting and adding one
    wire [7:0]  flipped0 = x[7:0] ^ {8{~pattern[0]}};
    wire [7:0]  flipped1 = x[15:8] ^ {8{~pattern[1]}};
    wire [7:0]  flipped2 = x[23:16] ^ {8{~pattern[2]}};
    wire [7:0]  flipped3 = x[31:24] ^ {8{~pattern[3]}};
    wire [2:0]  negated = {2'd0, ~pattern[0]} + {2'd0, ~pattern[1]} + {2'd0, ~pattern[2]} + {2'd0, ~pattern[3]};

    // Offset each lane by +128, which inverts its sign bit
    wire [8:0]  pair_low = {1'b0, ~flipped0[7], flipped0[6:0]} + {1'b0, ~flipped1[7], flipped1[6:0]};
    wire [8:0]  pair_high = {1'b0, ~flipped2[7], flipped2[6:0]} + {1'b0, ~flipped3[7], flipped3[6:0]};

    // Sum the word's term, 0 to 1,024, then accumulate
    // The accumulator never falls within a pass, so its upper bits move only on
    // carries, and at the copy it holds the two's-complement sum of the terms.
    always @(posedge clk) begin
        term <= {2'd0, pair_low} + {2'd0, pair_high} + {8'd0, negated};
        accumulator <= (load ? PASS_START : accumulator) + {11'd0, term};
    end

    // Copy at the pass end, shift east to drain
    always @(posedge shadow_clk) begin
        shadow_out <= copy ? accumulator : shadow_in;
    end

endmodule
