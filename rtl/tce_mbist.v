// Memory BIST, March C- on every SRAM
module tce_mbist (
    input        clk,
    input        rst,
    input        scan_en,
    input        test_mode,
    input        mbist_en,
    input [2:0]  bist_err,
    output       bist_hold,
    output       bist_active,
    output       mbist_done,
    output       mbist_fail,
    output       bist_sel,
    output       bist_ce,
    output       bist_we,
    output [7:0] bist_addr,
    output       bist_data,
    output       bist_cmp,
    output       bist_exp
);

    // Synchronize the request
    wire request;
    tce_sync u_sync_mbist_en (
        .clk (clk),
        .d   (mbist_en),
        .q   (request)
    );

    wire start = request & ~test_mode;

    // Gate the sequencer while idle
    reg  hold;
    wire gclk;
    tce_clock_gate u_clock_gate (
        .clk     (clk),
        .en      (rst | start | hold),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    reg       running;
    reg [2:0] element;
    reg [7:0] address;
    reg       step;
    reg       op_we;
    reg       op_value;
    reg       compare;
    reg       expect_value;
    reg       check;
    reg       error_seen;
    reg       done;
    reg       fail;

    // Walk the March C- elements
    // Element 0 is up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0 and 5 up r0.
    wire down = (element == 3'd3) | (element == 3'd4);
    wire single = (element == 3'd0) | (element == 3'd5);
    wire last_step = single | step;
    wire last_address = down ? (address == 8'd0) : (address == 8'd255);
    wire last_op = (element == 3'd5) & last_address;

    // Step to the next operation
    reg [2:0] element_next;
    reg [7:0] address_next;
    reg       step_next;
    always @(*) begin
        element_next = element;
        address_next = address;
        step_next = 1'b0;
        if (!last_step) begin
            step_next = 1'b1;
        end else if (!last_address) begin
            address_next = down ? address - 8'd1 : address + 8'd1;
        end else begin
            element_next = element + 3'd1;
            address_next = (element_next == 3'd3 || element_next == 3'd4) ? 8'd255 : 8'd0;
        end
    end

    // Decode write and data of the next operation
    wire next_flip = (element_next == 3'd1) | (element_next == 3'd3);
    wire next_back = (element_next == 3'd2) | (element_next == 3'd4);
    wire we_next = (element_next == 3'd0) | step_next;
    wire value_next = (next_flip & step_next) | (next_back & ~step_next);

    wire error_next = error_seen | (check & |bist_err);

    always @(posedge gclk) begin
        if (rst || !start) begin
            hold <= 1'b0;
            running <= 1'b0;
            op_we <= 1'b0;
            compare <= 1'b0;
            check <= 1'b0;
            error_seen <= 1'b0;
            done <= 1'b0;
            fail <= 1'b0;
        end else if (!hold) begin
            hold <= 1'b1;
            running <= 1'b1;
            element <= 3'd0;
            address <= 8'd0;
            step <= 1'b0;
            op_we <= 1'b1;
            op_value <= 1'b0;
        end else begin
            // Issue one operation a cycle
            if (running) begin
                element <= element_next;
                address <= address_next;
                step <= step_next;
                op_we <= we_next;
                op_value <= value_next;
                if (last_op) begin
                    running <= 1'b0;
                end
            end

            // Compare and collect each read
            compare <= running & ~op_we;
            expect_value <= op_value;
            check <= compare;
            error_seen <= error_next;

            // Finish after the last compare
            if (!running && !compare && !done) begin
                done <= 1'b1;
                fail <= error_next;
            end
        end
    end

    assign bist_hold = hold;
    assign bist_active = hold;
    assign mbist_done = done;
    assign mbist_fail = fail;
    assign bist_sel = running;
    assign bist_ce = running;
    assign bist_we = op_we;
    assign bist_addr = address;
    assign bist_data = op_value;
    assign bist_cmp = compare;
    assign bist_exp = expect_value;

endmodule
