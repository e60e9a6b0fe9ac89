// BIST-entry event window
`timescale 1ps/100fs

module bist_entry_tb;

    // Register offsets
    localparam logic [15:0] REG_STATUS = 16'h0004;
    localparam logic [15:0] REG_IRQ_STATUS = 16'h0008;
    localparam logic [15:0] REG_IRQ_ENABLE = 16'h000C;
    localparam logic [15:0] REG_PIPE_STATUS = 16'h0070;
    localparam logic [31:0] LOCK_LOST = 32'h0000_0010;

    localparam longint HCLK_PERIOD = 2000;
    localparam int RECORD_CYCLES = 2048;
    localparam int BUS_TIMEOUT = 64;

    // Drive every pin this long after the edge of its clock
    localparam realtime DRIVE_SKEW = 100.0;

    // Raise mbist_en this share of a sample cycle before the edge that first samples it
    localparam real PIN_LEAD = 0.1;

    logic        clk_sample = 1'b0;
    logic        rst_sample_n = 1'b0;
    logic [31:0] adc_data = 32'd0;
    logic        adc_valid = 1'b0;
    logic        adc_sync = 1'b0;
    wire         ted_valid;
    wire  [11:0] ted_error;
    wire         tgt_valid;
    wire  [11:0] tgt_laser_power;
    wire  [11:0] tgt_write_current;
    logic        hclk = 1'b0;
    logic        hresetn = 1'b0;
    logic        hsel = 1'b0;
    logic [15:0] haddr = 16'd0;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'b010;
    logic [2:0]  hburst = 3'b000;
    logic [3:0]  hprot = 4'b0011;
    logic [31:0] hwdata = 32'd0;
    wire         hready;
    wire         hreadyout;
    wire         hresp;
    wire  [31:0] hrdata;
    wire         irq;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = 16'd0;
    wire  [15:0] scan_out;
    logic        mbist_en = 1'b0;
    wire         mbist_done;
    wire         mbist_fail;

    // The bench is the only slave, so it is also the ready multiplexer
    assign hready = hreadyout;

    bayeux_tce dut (.*);

    // Run settings
    longint sample_period = 714;
    real offset = 1.8;
    real window = 1.0;
    int phases = 80;
    longint phase_step = 25;

    int errors = 0;
    int lost = 0;
    int raised = 0;
    string lost_phases = "";

    function automatic void fail(string message);
        errors++;
        $error("bist_entry: %s", message);
    endfunction

    // Sample clock
    initial begin
        #1000;
        forever begin
            clk_sample = 1'b1;
            #(sample_period / 2.0);
            clk_sample = 1'b0;
            #(sample_period / 2.0);
        end
    end

    // Fabric clock, whose low half can be stretched once to move its phase
    // A longer hclk cycle is safe for every path, so the bench shifts the phase this way between
    // trials instead of restarting the simulation for each phase.
    longint hclk_stretch = 0;
    initial begin
        #1300;
        forever begin
            hclk = 1'b1;
            #(HCLK_PERIOD / 2);
            hclk = 1'b0;
            #(HCLK_PERIOD / 2 + hclk_stretch);
            hclk_stretch = 0;
        end
    end

    // Run one AHB transfer and return its response
    task automatic bus_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                                output bit error, output logic [31:0] read_data);
        int waits = 0;
        @(posedge hclk);
        #(DRIVE_SKEW);
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = address;
        hwrite = write;
        @(posedge hclk);
        #(DRIVE_SKEW);
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = data;
        do begin
            @(posedge hclk);
            waits++;
        end while (hreadyout !== 1'b1 && waits < BUS_TIMEOUT);
        error = (hreadyout !== 1'b1) || (hresp !== 1'b0);
        read_data = hrdata;
        #(DRIVE_SKEW);
        hwdata = 32'd0;
        if (error) fail($sformatf("access to 0x%04h ended with hreadyout %b hresp %b after %0d cycles", address,
                                  hreadyout, hresp, waits));
    endtask

    task automatic bus_read(input logic [15:0] address, output logic [31:0] value);
        bit error;
        bus_transfer(1'b0, address, 32'd0, error, value);
    endtask

    task automatic bus_write(input logic [15:0] address, input logic [31:0] value);
        bit error;
        logic [31:0] ignored;
        bus_transfer(1'b1, address, value, error, ignored);
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        bus_read(address, value);
        if (value !== expected) fail($sformatf("%s: 0x%04h read %h, expected %h", what, address, value, expected));
    endtask

    // Hold both resets past both terms of each rule, then enable the lock-loss interrupt
    task automatic reset_block();
        #(40 * sample_period);
        @(posedge clk_sample);
        #(DRIVE_SKEW);
        rst_sample_n = 1'b1;
        @(posedge hclk);
        #(DRIVE_SKEW);
        hresetn = 1'b1;
        repeat (20) @(posedge hclk);
        bus_write(REG_IRQ_ENABLE, LOCK_LOST);
        expect_read(REG_IRQ_ENABLE, LOCK_LOST, "after reset");
        expect_read(REG_STATUS, 32'h1, "after reset");
    endtask

    // Drive valid samples with two syncs one record apart, which locks on the second
    task automatic lock();
        @(posedge clk_sample);
        #(DRIVE_SKEW);
        adc_valid = 1'b1;
        adc_sync = 1'b1;
        @(posedge clk_sample);
        #(DRIVE_SKEW);
        adc_sync = 1'b0;
        repeat (RECORD_CYCLES - 1) @(posedge clk_sample);
        #(DRIVE_SKEW);
        adc_sync = 1'b1;
        @(posedge clk_sample);
        #(DRIVE_SKEW);
        adc_sync = 1'b0;
    endtask

    // Lose the lock, raise mbist_en offset cycles after the cause and read whether the loss was raised
    task automatic trial(longint phase);
        longint first_edge;
        longint now;
        realtime pin_time;
        realtime cause_time;
        logic [31:0] status;
        bit irq_seen;

        lock();
        expect_read(REG_PIPE_STATUS, 32'h1, "locked before the loss");
        expect_read(REG_IRQ_STATUS, 32'h0, "before the loss");

        // Pick the sample edge that first samples mbist_en
        @(posedge clk_sample);
        first_edge = $time + 40 * sample_period;
        pin_time = first_edge - PIN_LEAD * sample_period;
        cause_time = pin_time - offset * sample_period;

        // Stretch one hclk cycle so that a rising edge lands phase ps after that edge
        @(posedge hclk);
        now = $time;
        hclk_stretch = ((first_edge + phase - now) % HCLK_PERIOD + HCLK_PERIOD) % HCLK_PERIOD;

        // Drop adc_valid for one cycle at the cause and raise mbist_en at its time
        fork
            begin
                #(cause_time - $realtime);
                adc_valid = 1'b0;
                #(sample_period);
                adc_valid = 1'b1;
            end
            begin
                #(pin_time - $realtime);
                mbist_en = 1'b1;
            end
        join

        // Read once every crossing has settled
        #(first_edge + 8 * sample_period - $realtime);
        repeat (12) @(posedge hclk);
        expect_read(REG_STATUS, 32'h2, "in BIST");
        bus_read(REG_IRQ_STATUS, status);
        irq_seen = irq;
        if (status === LOCK_LOST && irq_seen === 1'b1) begin
            raised++;
        end else if (status === 32'h0 && irq_seen === 1'b0) begin
            lost++;
            lost_phases = {lost_phases, $sformatf(" %0d", phase)};
        end else begin
            fail($sformatf("phase %0d ps: IRQ_STATUS %h with irq %b", phase, status, irq_seen));
        end
        $display("bist_entry: phase %4d ps, IRQ_STATUS 0x%02h, irq %b, %s", phase, status, irq_seen,
                 status === LOCK_LOST ? "raised" : "lost");

        // Clear the bit and leave BIST
        bus_write(REG_IRQ_STATUS, 32'h1F);
        expect_read(REG_IRQ_STATUS, 32'h0, "after the clear");
        @(posedge clk_sample);
        #(DRIVE_SKEW);
        mbist_en = 1'b0;
        repeat (20) @(posedge hclk);
        expect_read(REG_STATUS, 32'h1, "after BIST");
    endtask

    // Stop a hung run
    initial begin
        #1;
        wait (phases > 0);
        #(phases * 4 * RECORD_CYCLES * sample_period + 100000);
        $fatal(1, "bist_entry: watchdog expired after %0d raised and %0d lost", raised, lost);
    end

    initial begin
        bit loss_allowed;
        void'($value$plusargs("period_ps=%d", sample_period));
        void'($value$plusargs("offset=%f", offset));
        void'($value$plusargs("window=%f", window));
        void'($value$plusargs("phases=%d", phases));
        void'($value$plusargs("phase_step_ps=%d", phase_step));
        loss_allowed = offset < window;
        $display("bist_entry: clk_sample %0d ps, hclk %0d ps, mbist_en %.1f cycles after the cause", sample_period,
                 HCLK_PERIOD, offset);
        $display("bist_entry: %0d hclk phases %0d ps apart", phases, phase_step);
        $display("bist_entry: expected window %.1f cycles, so a loss is %s", window,
                 loss_allowed ? "allowed" : "not allowed");

        if (phases < 1) fail("no phase to sweep");
        reset_block();
        for (int number = 0; number < phases; number++) begin
            trial(number * phase_step);
        end

        $display("bist_entry: clk_sample %0d ps, offset %.1f cycles: %0d of %0d lost, %0d raised, %.1f us run",
                 sample_period, offset, lost, phases, raised, $realtime / 1.0e6);
        if (lost > 0) $display("bist_entry: lost at hclk phases (ps):%s", lost_phases);
        if (lost > 0 && !loss_allowed) fail($sformatf("%0d losses outside the window of %.1f cycles", lost, window));
        if (lost + raised != phases) fail($sformatf("%0d of %0d trials judged", lost + raised, phases));
        if (errors == 0) begin
            $display("BIST_ENTRY PASS");
        end else begin
            $display("BIST_ENTRY FAIL: %0d errors", errors);
            $fatal(1, "bist_entry: failed");
        end
        $finish;
    end

endmodule
