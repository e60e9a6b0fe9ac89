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

    reg  [10:0] term;
    reg  [21:0] accumulator;

    // Negate by inverting and adding one
    wire [7:0]  flipped0 = x[7:0] ^ {8{~pattern[0]}};
    wire [7:0]  flipped1 = x[15:8] ^ {8{~pattern[1]}};
    wire [7:0]  flipped2 = x[23:16] ^ {8{~pattern[2]}};
    wire [7:0]  flipped3 = x[31:24] ^ {8{~pattern[3]}};
    wire [2:0]  negated = {2'd0, ~pattern[0]} + {2'd0, ~pattern[1]} + {2'd0, ~pattern[2]} + {2'd0, ~pattern[3]};

    wire [10:0] pair_low = {{3{flipped0[7]}}, flipped0} + {{3{flipped1[7]}}, flipped1};
    wire [10:0] pair_high = {{3{flipped2[7]}}, flipped2} + {{3{flipped3[7]}}, flipped3};

    // Sum the word's term, then accumulate
    always @(posedge clk) begin
        term <= pair_low + pair_high + {8'd0, negated};
        accumulator <= (load ? 22'd0 : accumulator) + {{11{term[10]}}, term};
    end

    // Copy at the pass end, shift east to drain
    always @(posedge shadow_clk) begin
        shadow_out <= copy ? accumulator : shadow_in;
    end

endmodule
