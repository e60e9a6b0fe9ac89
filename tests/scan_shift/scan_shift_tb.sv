// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

    localparam real SHIFT_PERIOD = 5.0;
    localparam int CHAINS = 16;
    localparam int EXTRA_BITS = 200;
    localparam int REPORT_LIMIT = 4;

    logic        clk_sample = 1'b0;
    logic        rst_sample_n = 1'b1;
    logic [31:0] adc_data = 32'd0;
    logic        adc_valid = 1'b0;
    logic        adc_sync = 1'b0;
    wire         ted_valid;
    wire  [11:0] ted_error;
    wire         tgt_valid;
    wire  [11:0] tgt_laser_power;
    wire  [11:0] tgt_write_current;
    logic        hclk = 1'b0;
    logic        hresetn = 1'b1;
    logic        hsel = 1'b0;
    logic [15:0] haddr = 16'd0;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'b010;
    logic [2:0]  hburst = 3'b000;
    logic [3:0]  hprot = 4'b0000;
    logic [31:0] hwdata = 32'd0;
    logic        hready = 1'b1;
    wire         hreadyout;
    wire         hresp;
    wire  [31:0] hrdata;
    wire         irq;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = 'x;
    wire  [15:0] scan_out;
    logic        mbist_en = 1'b0;
    wire         mbist_done;
    wire         mbist_fail;

    bayeux_tce dut (.*);

    // Run both clocks at the shift period
    initial begin
        #1.0;
        scan_en = 1'b1;
        #1.0;
        forever begin
            #(SHIFT_PERIOD / 2);
            clk_sample = ~clk_sample;
            hclk = ~hclk;
        end
    end

    int max_length;
    int scan_flops;
    int length[CHAINS];
    logic inverts[CHAINS];
    int mismatches[CHAINS];
    logic [CHAINS-1:0] sent[$];

    // Shift one bit and wait to mid-cycle
    task automatic shift(logic [CHAINS-1:0] bits);
        scan_in = bits;
        @(posedge clk_sample);
        #(SHIFT_PERIOD / 2);
    endtask

    // Flush zeros from the all-X start
    // A chain's output turns known after exactly its length, which gives the length and the inversion.
    task automatic measure();
        int cycle = 0;
        logic [CHAINS-1:0] known = '0;
        @(posedge clk_sample);
        #(SHIFT_PERIOD / 2);
        for (cycle = 0; cycle <= max_length && known != '1; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (!known[chain] && !$isunknown(scan_out[chain])) begin
                    known[chain] = 1'b1;
                    length[chain] = cycle;
                    inverts[chain] = scan_out[chain];
                end
            end
            if (cycle % 200 == 0) begin
                $display("scan_shift: flush cycle %0d, %0d chains known", cycle, $countones(known));
            end
            shift('0);
        end
        $display("scan_shift: flush done after %0d cycles, %0d chains known", cycle, $countones(known));
    endtask

    // Compare random bits one length later
    task automatic compare(int cycles);
        logic [CHAINS-1:0] bits;
        for (int cycle = 1; cycle <= cycles; cycle++) begin
            bits = CHAINS'($urandom());
            sent.push_back(bits);
            shift(bits);
            for (int chain = 0; chain < CHAINS; chain++) begin
                logic expected;
                if (length[chain] <= 0) continue;
                expected = cycle >= length[chain] ? sent[cycle - length[chain]][chain] : 1'b0;
                expected ^= inverts[chain];
                if (scan_out[chain] !== expected) begin
                    mismatches[chain]++;
                    if (mismatches[chain] <= REPORT_LIMIT) begin
                        $error("scan_shift: chain %0d gave %b at shift cycle %0d, expected %b", chain,
                               scan_out[chain], cycle, expected);
                    end
                end
            end
            if (cycle % 500 == 0) begin
                $display("scan_shift: compare cycle %0d of %0d", cycle, cycles);
            end
        end
    endtask

    initial begin
        automatic int passed = 0;
        automatic int failed = 0;
        automatic int total = 0;
        automatic int longest = 0;
        if (!$value$plusargs("max_length=%d", max_length)) max_length = 4096;
        if (!$value$plusargs("scan_flops=%d", scan_flops)) scan_flops = 0;

        // Stop a hung run
        fork
            begin
                #((3 * max_length + EXTRA_BITS + 100) * SHIFT_PERIOD);
                $fatal(1, "scan_shift: watchdog expired");
            end
        join_none

        foreach (length[chain]) begin
            length[chain] = -1;
            mismatches[chain] = 0;
        end
        $display("scan_shift: test_mode 1, scan_en 1, both clocks at %.1f ns, all-X start", SHIFT_PERIOD);

        measure();
        foreach (length[chain]) begin
            if (length[chain] > longest) longest = length[chain];
        end
        compare(longest + EXTRA_BITS);

        // Judge each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] == 0) begin
                $error("scan_shift: scan_out[%0d] was known before any shift, so chain %0d holds no register",
                       chain, chain);
                failed++;
                continue;
            end
            if (length[chain] < 0) begin
                $error("scan_shift: chain %0d never shifted a known value to scan_out[%0d]", chain, chain);
                failed++;
                continue;
            end
            total += length[chain];
            if (mismatches[chain] == 0) begin
                passed++;
            end else begin
                failed++;
            end
            $display("scan_shift: chain %0d length %0d inverts %0d mismatches %0d %s", chain, length[chain],
                     inverts[chain], mismatches[chain], mismatches[chain] == 0 ? "PASS" : "FAIL");
            if (inverts[chain] !== 1'(length[chain] % 2)) begin
                $display("scan_shift: note, chain %0d inverts unlike its length, so its path has an inverter",
                         chain);
            end
        end

        // Check that every scan register is on a chain
        $display("scan_shift: %0d registers on the chains, %0d scan registers in the netlist", total,
                 scan_flops);
        if (scan_flops > 0 && total != scan_flops) begin
            $error("scan_shift: the chains hold %0d registers, the netlist %0d", total, scan_flops);
            failed++;
        end

        $display("scan_shift: %0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("SCAN_SHIFT PASS");
        end else begin
            $display("SCAN_SHIFT FAIL");
            $fatal(1, "scan_shift: failed");
        end
        $finish;
    end

endmodule
