// Pattern generator, four bits a cycle
module tce_pattern_gen (
    input             clk,
    input             restart,
    input             advance,
    input      [15:0] seed,
    input      [15:0] taps,
    output     [3:0]  bits
);

    reg  [15:0] state;
    reg  [10:0] word_index;
    reg  [15:0] seed_held;
    reg  [15:3] taps_held;

    wire [15:0] source = restart ? seed : state;
    wire [15:3] source_taps = restart ? taps[15:3] : taps_held;

    // Compute four bits from the sixteen before them
    integer b;
    integer t;
    reg [3:0] next_bits;
    always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
            next_bits[b] = 1'b0;
            for (t = 3; t < 16; t = t + 1) begin
                next_bits[b] = next_bits[b] ^ (source_taps[t] & source[15 - t + b]);
            end
        end
    end

    // Step, restart or wrap after s[8191]
    always @(posedge clk) begin
        if (restart) begin
            seed_held <= seed;
            taps_held <= taps[15:3];
            state <= {next_bits, seed[15:4]};
            word_index <= 11'd1;
        end else if (advance) begin
            if (word_index == 11'd2047) begin
                state <= seed_held;
                word_index <= 11'd0;
            end else begin
                state <= {next_bits, state[15:4]};
                word_index <= word_index + 11'd1;
            end
        end
    end

    assign bits = restart ? seed[3:0] : state[3:0];

endmodule
