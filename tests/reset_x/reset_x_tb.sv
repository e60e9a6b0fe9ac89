// Four-state reset testbench
`timescale 1ns/1ps

module reset_x_tb;

    localparam real SAMPLE_PERIOD = 0.714;
    localparam real HCLK_PERIOD = 2.0;

    // Hold each reset 24 sample cycles, longer than 8 fabric cycles
    localparam int SAMPLE_RESET_CYCLES = 24;

    // Outputs must be known this many cycles of their clock after a release
    localparam int SETTLE_CYCLES = 8;
    localparam int IDLE_CYCLES = 400;
    localparam int BUS_TIMEOUT = 64;
    localparam logic [31:0] ID_VALUE = 32'h5443_4501;

    logic        clk_sample = 1'b0;
    logic        rst_sample_n = 1'b0;
    logic [31:0] adc_data;
    logic        adc_valid;
    logic        adc_sync;
    wire         ted_valid;
    wire  [11:0] ted_error;
    wire         tgt_valid;
    wire  [11:0] tgt_laser_power;
    wire  [11:0] tgt_write_current;
    logic        hclk = 1'b0;
    logic        hresetn = 1'b0;
    logic        hsel;
    logic [15:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [2:0]  hburst;
    logic [3:0]  hprot;
    logic [31:0] hwdata;
    logic        hready;
    wire         hreadyout;
    wire         hresp;
    wire  [31:0] hrdata;
    wire         irq;
    logic        test_mode;
    logic        scan_en;
    logic [15:0] scan_in;
    wire  [15:0] scan_out;
    logic        mbist_en;
    wire         mbist_done;
    wire         mbist_fail;

    bayeux_tce dut (.*);

    // Drive idle inputs
    initial begin
        adc_data = 32'd0;
        adc_valid = 1'b0;
        adc_sync = 1'b0;
        hsel = 1'b0;
        haddr = 16'd0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize = 3'b010;
        hburst = 3'b000;
        hprot = 4'b0000;
        hwdata = 32'd0;
        hready = 1'b1;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 16'd0;
        mbist_en = 1'b0;
    end

    // Start the clocks after the inputs
    initial begin
        #0.1;
        forever #(SAMPLE_PERIOD / 2) clk_sample = ~clk_sample;
    end

    initial begin
        #0.3;
        forever #(HCLK_PERIOD / 2) hclk = ~hclk;
    end

    // Arm the checks per domain
    bit sample_armed = 0;
    bit fabric_armed = 0;
    int errors = 0;
    int sample_checks = 0;
    int fabric_checks = 0;
    string phase = "power-up";

    int unknown_count[string];
    real unknown_last[string];

    // Count unknown outputs once armed
    function automatic bit check(string name, bit unknown, bit armed);
        if (unknown && armed) begin
            errors++;
            if (!unknown_count.exists(name)) begin
                unknown_count[name] = 0;
                $error("reset_x: %s first unknown at %.3f ns in phase %s", name, $realtime, phase);
            end
            unknown_count[name]++;
            unknown_last[name] = $realtime;
        end
        return unknown;
    endfunction

    // Check each domain's outputs mid-cycle
    int sample_last_unknown = -1;
    int sample_cycle = 0;
    always @(negedge clk_sample) begin
        bit unknown;
        sample_cycle++;
        unknown = check("ted_valid", $isunknown(ted_valid), sample_armed);
        unknown |= check("ted_error", $isunknown(ted_error), sample_armed);
        unknown |= check("tgt_valid", $isunknown(tgt_valid), sample_armed);
        unknown |= check("tgt_laser_power", $isunknown(tgt_laser_power), sample_armed);
        unknown |= check("tgt_write_current", $isunknown(tgt_write_current), sample_armed);
        unknown |= check("mbist_done", $isunknown(mbist_done), sample_armed);
        unknown |= check("mbist_fail", $isunknown(mbist_fail), sample_armed);
        unknown |= check("scan_out[14:0]", $isunknown(scan_out[14:0]), sample_armed);
        if (unknown) sample_last_unknown = sample_cycle;
        if (sample_armed) sample_checks++;
    end

    int fabric_last_unknown = -1;
    int fabric_cycle = 0;
    always @(negedge hclk) begin
        bit unknown;
        fabric_cycle++;
        unknown = check("hreadyout", $isunknown(hreadyout), fabric_armed);
        unknown |= check("hresp", $isunknown(hresp), fabric_armed);
        unknown |= check("irq", $isunknown(irq), fabric_armed);
        unknown |= check("hrdata", $isunknown(hrdata), fabric_armed);
        unknown |= check("scan_out[15]", $isunknown(scan_out[15]), fabric_armed);
        if (unknown) fabric_last_unknown = fabric_cycle;
        if (fabric_armed) fabric_checks++;
    end

    // Assert the sample reset anywhere in a cycle
    task automatic pulse_sample_reset();
        @(posedge clk_sample);
        #($urandom_range(700, 10) / 1000.0);
        rst_sample_n = 1'b0;
        #(SAMPLE_RESET_CYCLES * SAMPLE_PERIOD);
        rst_sample_n = 1'b1;
    endtask

    // Release hresetn just after an edge, as the bus does
    task automatic pulse_fabric_reset();
        @(posedge hclk);
        #($urandom_range(1900, 10) / 1000.0);
        hresetn = 1'b0;
        #(SAMPLE_RESET_CYCLES * SAMPLE_PERIOD);
        @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
    endtask

    task automatic idle(string name);
        repeat (IDLE_CYCLES) @(posedge hclk);
        $display("reset_x: phase %s done at %.3f ns, %0d errors so far", name, $realtime, errors);
    endtask

    // Report settling in cycles from the release
    function automatic void report_settling(string domain, int release_cycle, int last_unknown);
        int first_known = last_unknown + 1 - release_cycle;
        if (last_unknown < 0) begin
            $display("reset_x: %s outputs were never unknown, so the start may not have been X", domain);
        end else if (first_known <= 0) begin
            $display("reset_x: %s outputs known %0d cycles before the release", domain, -first_known);
        end else begin
            $display("reset_x: %s outputs known from cycle %0d after the release (limit %0d)", domain,
                     first_known, SETTLE_CYCLES);
        end
    endfunction

    // Release both resets after power-up
    task automatic power_up();
        int sample_release;
        int fabric_release;
        fork
            begin
                #(SAMPLE_RESET_CYCLES * SAMPLE_PERIOD + 0.2);
                rst_sample_n = 1'b1;
                sample_release = sample_cycle;
                repeat (SETTLE_CYCLES) @(negedge clk_sample);
                sample_armed = 1;
            end
            begin
                #(SAMPLE_RESET_CYCLES * SAMPLE_PERIOD);
                @(posedge hclk);
                #0.1;
                hresetn = 1'b1;
                fabric_release = fabric_cycle;
                repeat (SETTLE_CYCLES) @(negedge hclk);
                fabric_armed = 1;
            end
        join
        report_settling("sample", sample_release, sample_last_unknown);
        report_settling("fabric", fabric_release, fabric_last_unknown);
    endtask

    // Read a register to show both domains left reset
    task automatic bus_read(logic [15:0] address, logic [31:0] expected);
        int waits = 0;
        @(posedge hclk);
        #0.1;
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        @(posedge hclk);
        #0.1;
        hsel = 1'b0;
        haddr = 16'd0;
        htrans = 2'b00;
        do begin
            @(posedge hclk);
            waits++;
        end while (hreadyout !== 1'b1 && waits < BUS_TIMEOUT);
        if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== expected) begin
            errors++;
            $error("reset_x: read of 0x%h gave %h with hresp %b after %0d cycles, expected %h", address,
                   hrdata, hresp, waits, expected);
        end else begin
            $display("reset_x: read of 0x%h gave %h after %0d cycles", address, hrdata, waits);
        end
    endtask

    // Stop a hung run
    initial begin
        #200000;
        $fatal(1, "reset_x: watchdog expired in phase %s", phase);
    end

    initial begin
        $display("reset_x: all-X start, both resets asserted, both clocks running");
        power_up();
        idle("power-up");

        phase = "sample reset";
        pulse_sample_reset();
        idle(phase);

        phase = "fabric reset";
        pulse_fabric_reset();
        idle(phase);

        phase = "both resets";
        fork
            pulse_sample_reset();
            pulse_fabric_reset();
        join
        idle(phase);

        phase = "bus read";
        bus_read(16'h0000, ID_VALUE);
        bus_read(16'h0004, 32'h0000_0001);
        idle(phase);

        $display("reset_x: %0d sample-cycle and %0d fabric-cycle checks", sample_checks, fabric_checks);
        foreach (unknown_count[name]) begin
            $display("reset_x: %s unknown in %0d checks, last at %.3f ns", name, unknown_count[name],
                     unknown_last[name]);
        end
        if (errors == 0 && sample_checks > 0 && fabric_checks > 0) begin
            $display("RESET_X PASS");
        end else begin
            $display("RESET_X FAIL: %0d errors", errors);
            $fatal(1, "reset_x: failed");
        end
        $finish;
    end

endmodule
