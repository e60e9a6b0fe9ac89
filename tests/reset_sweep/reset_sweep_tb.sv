// Sample reset sweep of the routed netlist
`timescale 1ps/1fs

module reset_sweep_tb;

    // Register offsets and fields
    localparam logic [15:0] REG_STATUS = 16'h0004;
    localparam logic [15:0] REG_IRQ_STATUS = 16'h0008;
    localparam logic [15:0] REG_IRQ_ENABLE = 16'h000C;
    localparam logic [15:0] REG_CTRL = 16'h0040;
    localparam logic [15:0] REG_ENABLE = 16'h0044;
    localparam logic [15:0] REG_POSITION = 16'h0048;
    localparam logic [15:0] REG_PIPE_STATUS = 16'h0070;
    localparam logic [15:0] REG_RECORDS = 16'h0074;
    localparam logic [15:0] REG_SYNC_ERRORS = 16'h0078;
    localparam logic [15:0] REG_NO_HALF_DROPS = 16'h007C;
    localparam logic [15:0] REG_FIT_COUNT = 16'h008C;
    localparam logic [31:0] FIT_START = 32'h2;

    localparam int RECORD_DONE = 0;
    localparam int RECORD_DROPPED = 1;
    localparam int FIT_DONE = 2;
    localparam int FIT_ERROR = 3;
    localparam int LOCK_LOST = 4;
    localparam logic [4:0] ALL_EVENTS = 5'h1F;

    localparam longint HCLK_PERIOD = 2000;
    localparam int RECORD_CYCLES = 2048;
    localparam int BUS_TIMEOUT = 64;

    // Drive each input this far into its window after the reference register's clock
    // The port budgets count from the clock at a reference register, so the bench measures that
    // register's insertion delay at the start and drives from it.
    localparam longint SAMPLE_WINDOW_DRIVE = 140;
    localparam longint FABRIC_WINDOW_DRIVE = 450;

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

    // Observe the reset path and the crossings in the netlist
    // Every register has an inverting output, so each level is taken from QN.
    wire       sample_sync_q = ~dut.\u_rst_sync_sample.sync_q$_DFF_PN0_ .QN;
    wire       sample_stage1 = ~dut.\u_rst_sync_sample.stage1$_DFF_P_ .QN;
    wire       sample_stage2 = ~dut.\u_rst_sync_sample.stage2$_DFF_P_ .QN;
    wire       sample_up = ~dut.\u_regs.sample_up$_DFF_P_ .QN;
    wire       ready_meta = ~dut.\u_regs.u_sync_sample_ready.meta$_DFF_P_ .QN;
    wire       ready_sync = ~dut.\u_regs.u_sync_sample_ready.sync_q$_DFF_P_ .QN;
    wire [4:0] toggle = ~{dut.\u_regs.event_toggle[4]$_DFF_P_ .QN, dut.\u_regs.event_toggle[3]$_DFF_P_ .QN,
                          dut.\u_regs.event_toggle[2]$_DFF_P_ .QN, dut.\u_regs.event_toggle[1]$_DFF_P_ .QN,
                          dut.\u_regs.event_toggle[0]$_DFF_P_ .QN};
    wire [4:0] toggle_meta = ~{dut.\u_regs.u_sync_lock_lost.meta$_DFF_P_ .QN,
                               dut.\u_regs.u_sync_fit_error.meta$_DFF_P_ .QN,
                               dut.\u_regs.u_sync_fit_done.meta$_DFF_P_ .QN,
                               dut.\u_regs.u_sync_record_dropped.meta$_DFF_P_ .QN,
                               dut.\u_regs.u_sync_record_done.meta$_DFF_P_ .QN};
    wire [4:0] toggle_sync = ~{dut.\u_regs.u_sync_lock_lost.sync_q$_DFF_P_ .QN,
                               dut.\u_regs.u_sync_fit_error.sync_q$_DFF_P_ .QN,
                               dut.\u_regs.u_sync_fit_done.sync_q$_DFF_P_ .QN,
                               dut.\u_regs.u_sync_record_dropped.sync_q$_DFF_P_ .QN,
                               dut.\u_regs.u_sync_record_done.sync_q$_DFF_P_ .QN};
    wire       sample_reference_clock = dut.\u_lsq.y_q[5]$_DFFE_PP_ .CLK;
    wire       fabric_reference_clock = dut.\u_regs.irq_status[4]$_DFF_P_ .CLK;
    wire       probe_clock = dut.\u_regs.sample_up$_DFF_P_ .CLK;
    wire       probe_output = dut.\u_regs.sample_up$_DFF_P_ .QN;

    // Run settings
    // The sample period and the low time of rst_sample_n come from the grade
    // under test, so a run without them stops.
    longint    sample_period = 0;
    longint    reset_length = 0;
    string     corner = "none";
    string     sweep_case = "a";
    longint    offset = 0;
    longint    hclk_phase = 0;
    logic [4:0] events = ALL_EVENTS;

    int        errors = 0;
    string     names [5] = '{"record_done", "record_dropped", "fit_done", "fit_error", "lock_lost"};

    function automatic void fail(string message);
        errors++;
        $error("reset_sweep: %s", message);
    endfunction

    // Sample clock, counted by rising edge
    // The low half takes the odd picosecond of an odd period.
    longint sample_cycle = 0;
    realtime sample_edge_time = 0;
    realtime sample_period_seen = 0;
    initial begin
        wait (sample_period > 0);
        #1000;
        forever begin
            clk_sample = 1'b1;
            sample_cycle++;
            if (sample_cycle > 1) sample_period_seen = $realtime - sample_edge_time;
            sample_edge_time = $realtime;
            #(sample_period / 2);
            clk_sample = 1'b0;
            #(sample_period - sample_period / 2);
        end
    end

    // Fabric clock, whose low half can be stretched once to move its phase
    // A longer hclk cycle is safe for every path, so the bench sets the phase this way.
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

    // Measure the insertion delay of each reference register
    realtime sample_latency = -1;
    realtime fabric_latency = -1;
    always @(posedge sample_reference_clock) begin
        if (sample_latency < 0 && $realtime > 0) sample_latency = $realtime - sample_edge_time;
    end
    realtime hclk_edge_time = 0;
    always @(posedge hclk) hclk_edge_time = $realtime;
    always @(posedge fabric_reference_clock) begin
        if (fabric_latency < 0 && $realtime > 0) fabric_latency = $realtime - hclk_edge_time;
    end

    // Time one annotated cell, the ready flag's register, from its clock pin to its output
    realtime probe_clock_time = 0;
    realtime probe_rise = -1;
    realtime probe_fall = -1;
    always @(posedge probe_clock) probe_clock_time = $realtime;
    always @(probe_output) begin
        if (probe_output === 1'b1 && probe_rise < 0 && probe_clock_time > 0) probe_rise = $realtime - probe_clock_time;
        if (probe_output === 1'b0 && probe_fall < 0 && probe_clock_time > 0) probe_fall = $realtime - probe_clock_time;
    end

    function automatic realtime sample_drive();
        return sample_latency + SAMPLE_WINDOW_DRIVE;
    endfunction

    function automatic realtime fabric_drive();
        return fabric_latency + FABRIC_WINDOW_DRIVE;
    endfunction

    // Drive the sample port every cycle
    // Syncs come every RECORD_CYCLES valid cycles while enabled, and a loss request holds
    // adc_valid low in one chosen cycle.
    bit     syncs_on = 1'b0;
    int     sync_count = 0;
    int     since_sync = 0;
    longint drop_cycle = -1;
    initial begin
        wait (sample_latency >= 0);
        forever begin
            @(posedge clk_sample);
            #(sample_drive());
            adc_valid = (sample_cycle != drop_cycle);
            adc_sync = 1'b0;
            if (adc_valid && syncs_on && (sync_count == 0 || since_sync == RECORD_CYCLES)) begin
                adc_sync = 1'b1;
                since_sync = 0;
                sync_count++;
            end
            if (adc_valid) since_sync++;
        end
    end

    // Run one AHB transfer and return its response
    task automatic bus_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                                output bit error, output logic [31:0] read_data);
        int waits = 0;
        @(posedge hclk);
        #(fabric_drive());
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = address;
        hwrite = write;
        @(posedge hclk);
        #(fabric_drive());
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
        #(fabric_drive());
        hwdata = 32'd0;
    endtask

    task automatic bus_read(input logic [15:0] address, output logic [31:0] value);
        bit error;
        bus_transfer(1'b0, address, 32'd0, error, value);
        if (error) fail($sformatf("read of 0x%04h ended with hresp %b", address, hresp));
    endtask

    task automatic bus_write(input logic [15:0] address, input logic [31:0] value);
        bit error;
        logic [31:0] ignored;
        bus_transfer(1'b1, address, value, error, ignored);
        if (error) fail($sformatf("write of 0x%04h ended with hresp %b", address, hresp));
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        bus_read(address, value);
        if (value !== expected) fail($sformatf("%s: 0x%04h read %h, expected %h", what, address, value, expected));
    endtask

    // Poll a register until the masked bits read as given
    task automatic wait_read(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input int limit, input string what);
        logic [31:0] value;
        int polls = 0;
        do begin
            bus_read(address, value);
            polls++;
        end while ((value & mask) !== expected && polls < limit);
        if ((value & mask) !== expected) fail($sformatf("%s: 0x%04h read %h after %0d reads", what, address, value, polls));
    endtask

    task automatic wait_sample_cycles(input int cycles);
        repeat (cycles) @(posedge clk_sample);
    endtask

    // Wait for a sync that the port has driven
    task automatic wait_sync(input int number);
        wait (sync_count >= number);
    endtask

    // Release both resets, held long past both terms of each rule
    task automatic start_block();
        #(40 * sample_period > reset_length ? 40 * sample_period : reset_length);
        wait (sample_latency >= 0 && fabric_latency >= 0);
        @(posedge clk_sample);
        #(sample_period / 2);
        rst_sample_n = 1'b1;
        @(posedge hclk);
        #(fabric_drive());
        hresetn = 1'b1;
        repeat (20) @(posedge hclk);
        wait_read(REG_STATUS, 32'h1, 32'h1, 20, "after the first reset");
        bus_write(REG_IRQ_ENABLE, ALL_EVENTS);
        expect_read(REG_IRQ_ENABLE, ALL_EVENTS, "interrupt enable");
    endtask

    // Lock and capture records at offsets 0, 1 and 2 of zone 0 for the entries asked
    // Counted from the first sync, records open at the second, third and sixth syncs and fill
    // the two halves in turn. Capture is off at the fourth and fifth, where neither half is free
    // yet, so that no record is refused.
    task automatic capture_entries(input int entries);
        bus_write(REG_POSITION, 32'd0);
        bus_write(REG_ENABLE, 32'd1);
        syncs_on = 1'b1;
        wait_sync(2);
        wait_sample_cycles(200);
        if (entries < 2) begin
            bus_write(REG_ENABLE, 32'd0);
            return;
        end
        bus_write(REG_POSITION, 32'd1);
        wait_sync(3);
        wait_sample_cycles(200);
        bus_write(REG_ENABLE, 32'd0);
        bus_write(REG_POSITION, 32'd2);
        if (entries < 3) return;
        wait_sync(5);
        wait_sample_cycles(200);
        bus_write(REG_ENABLE, 32'd1);
        wait_sync(6);
        wait_sample_cycles(200);
        bus_write(REG_ENABLE, 32'd0);
    endtask

    // Open one more record at the sync after next, once the last one has closed
    task automatic open_record();
        wait_sync(sync_count + 1);
        wait_sample_cycles(200);
        bus_write(REG_ENABLE, 32'd1);
        wait_sync(sync_count + 1);
        wait_sample_cycles(200);
        bus_write(REG_ENABLE, 32'd0);
    endtask

    // Lose the lock with adc_valid low in the cycle after the given edge
    // The port stops its syncs at once, so that the lock does not return. No sync is due
    // before that cycle, because each caller comes well inside a record.
    task automatic lose_lock(input longint edge_number);
        syncs_on = 1'b0;
        drop_cycle = edge_number;
        wait (sample_cycle > edge_number + 2);
    endtask

    // Raise each asked event once, or three times for record_done with fit_done
    task automatic raise_events(input logic [4:0] wanted);
        int entries;
        logic [31:0] value;
        entries = wanted[FIT_DONE] ? 3 : (wanted[RECORD_DONE] ? 1 : 0);

        // End a fit with no valid entry in fit_error
        if (wanted[FIT_ERROR]) begin
            bus_write(REG_CTRL, FIT_START);
            wait_read(REG_IRQ_STATUS, 32'h1 << FIT_ERROR, 32'h1 << FIT_ERROR, 40, "fit_error");
        end

        // Lock and capture
        if (entries > 0) begin
            capture_entries(entries);
        end else if (wanted[RECORD_DROPPED] || wanted[LOCK_LOST]) begin
            if (wanted[RECORD_DROPPED]) bus_write(REG_ENABLE, 32'd1);
            syncs_on = 1'b1;
            wait_sync(2);
        end

        // Lose the lock, inside an open record for record_dropped
        // Without a loss the syncs go on, because a missing sync would lose the lock too.
        if (wanted[RECORD_DROPPED] || wanted[LOCK_LOST]) begin
            if (wanted[RECORD_DROPPED] && entries > 0) open_record();
            wait_read(REG_PIPE_STATUS, 32'h3, {wanted[RECORD_DROPPED], 1'b1}, 200, "lock before the loss");
            lose_lock(sample_cycle + 8);
        end

        // Wait for the entries, then fit them
        if (entries > 0) begin
            wait_read(REG_RECORDS, 32'hFFFF, entries, 4000, "entries written");
        end
        if (wanted[FIT_DONE]) begin
            bus_write(REG_CTRL, FIT_START);
            wait_read(REG_PIPE_STATUS, 32'h30, 32'h00, 40, "fit finished");
            expect_read(REG_FIT_COUNT, 32'd3, "entries fitted");
        end

        // Check each count and each toggle
        wait_read(REG_IRQ_STATUS, 32'h1F, wanted, 40, "every event raised");
        expect_read(REG_SYNC_ERRORS, wanted[RECORD_DROPPED], "sync errors");
        expect_read(REG_NO_HALF_DROPS, 32'd0, "records refused");
        bus_read(REG_RECORDS, value);
        if (value !== entries) fail($sformatf("%0d entries written, %0d expected", value, entries));
        if (toggle !== wanted) fail($sformatf("toggles %b after the events, %b expected", toggle, wanted));
    endtask

    // Record when the reset path and the crossings move after the pin falls
    // A toggle keeps its last move, which is the reset's, since an event can move it first.
    realtime fall_time = 0;
    realtime reset_low = 0;
    realtime stage1_time = -1;
    realtime sample_up_time = -1;
    realtime ready_input_time = -1;
    realtime ready_meta_time = -1;
    realtime ready_sync_time = -1;
    realtime toggle_time [5];
    realtime toggle_input_time [5];
    realtime toggle_meta_time [5];
    bit      watching = 1'b0;
    wire       ready_input = dut.\u_regs.u_sync_sample_ready.meta$_DFF_P_ .D;
    wire [4:0] toggle_input = {dut.\u_regs.u_sync_lock_lost.meta$_DFF_P_ .D, dut.\u_regs.u_sync_fit_error.meta$_DFF_P_ .D,
                               dut.\u_regs.u_sync_fit_done.meta$_DFF_P_ .D,
                               dut.\u_regs.u_sync_record_dropped.meta$_DFF_P_ .D,
                               dut.\u_regs.u_sync_record_done.meta$_DFF_P_ .D};
    always @(negedge sample_stage1) if (watching && stage1_time < 0) stage1_time = $realtime;
    always @(negedge sample_up) if (watching && sample_up_time < 0) sample_up_time = $realtime;
    always @(ready_input) if (watching && ready_input_time < 0) ready_input_time = $realtime;
    always @(negedge ready_meta) if (watching && ready_meta_time < 0) ready_meta_time = $realtime;
    always @(negedge ready_sync) if (watching && ready_sync_time < 0) ready_sync_time = $realtime;
    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_watch
        always @(toggle[bit_index]) if (watching) toggle_time[bit_index] = $realtime;
        always @(toggle_input[bit_index]) if (watching) toggle_input_time[bit_index] = $realtime;
        always @(toggle_meta[bit_index]) if (watching) toggle_meta_time[bit_index] = $realtime;
    end

    // Number the clk_sample edge that moved a register, counted from the pin's fall
    // Edge 1 is the first rising edge after the fall. A register moves its insertion delay and
    // its clock-to-output delay after its edge at the pin.
    function automatic int edge_after(realtime at);
        if (at < 0) return -1;
        return int'($floor((at - fall_time + offset - sample_latency) / sample_period));
    endfunction

    function automatic string delay_after(realtime at);
        if (at < 0) return "none";
        return $sformatf("%.0f ps", at - fall_time);
    endfunction

    // Measure how far the ready flag's fall led the earliest toggle that the reset moved, at the
    // inputs of their synchronizers
    function automatic realtime ready_margin(input logic [4:0] watched);
        realtime first = -1;
        foreach (toggle_input_time[index]) begin
            if (watched[index] && toggle_input_time[index] >= 0 && (first < 0 || toggle_input_time[index] < first))
                first = toggle_input_time[index];
        end
        if (first < 0 || ready_input_time < 0) return 0;
        return first - ready_input_time;
    endfunction

    // Let rst_sample_n fall offset ps after the rising edge of the given number
    // An hclk rising edge is placed hclk_phase ps after that edge first.
    task automatic sample_reset(input longint edge_number, output logic [4:0] quiet);
        realtime edge_time;
        longint now;
        edge_time = sample_edge_time + (edge_number - sample_cycle) * sample_period;
        @(posedge hclk);
        now = $time;
        hclk_stretch = ((longint'(edge_time) + hclk_phase - now - HCLK_PERIOD) % HCLK_PERIOD + HCLK_PERIOD) % HCLK_PERIOD;
        wait (sample_cycle == edge_number);
        #(offset);
        quiet = toggle;
        foreach (toggle_time[index]) begin
            toggle_time[index] = -1;
            toggle_input_time[index] = -1;
            toggle_meta_time[index] = -1;
        end
        stage1_time = -1;
        ready_input_time = -1;
        sample_up_time = -1;
        ready_meta_time = -1;
        ready_sync_time = -1;
        fall_time = $realtime;
        watching = 1'b1;
        rst_sample_n = 1'b0;

        // Hold the minimum, then release mid-cycle, away from any edge
        #(reset_length);
        @(posedge clk_sample);
        #(sample_period / 2);
        rst_sample_n = 1'b1;
        reset_low = $realtime - fall_time;
        watching = 1'b0;
    endtask

    // Read every status bit once the sample side is ready again
    task automatic read_after_reset(input logic [4:0] quiet, input logic [4:0] moving);
        logic [31:0] status;
        logic        irq_level;
        string       outcome;
        wait_read(REG_STATUS, 32'h1, 32'h1, 40, "sample_ready after the sweep reset");
        bus_read(REG_IRQ_STATUS, status);
        irq_level = irq;

        $display("reset_sweep: path stage1 edge %0d, sample_up edge %0d, ready flag at its synchronizer %s, taken %s and %s",
                 edge_after(stage1_time), edge_after(sample_up_time), delay_after(ready_input_time),
                 delay_after(ready_meta_time), delay_after(ready_sync_time));
        foreach (names[index]) begin
            if (quiet[index] || moving[index]) begin
                $display("reset_sweep: path %s toggle edge %0d, at its synchronizer %s, taken %s", names[index],
                         edge_after(toggle_time[index]), delay_after(toggle_input_time[index]),
                         delay_after(toggle_meta_time[index]));
            end
        end

        // Judge each bit
        outcome = "";
        if ($isunknown(status[4:0]) || $isunknown(irq_level)) begin
            fail($sformatf("IRQ_STATUS read %b with irq %b after the reset", status[4:0], irq_level));
            outcome = " unknown";
        end
        foreach (names[index]) begin
            if (status[index] === 1'b1 && !moving[index]) begin
                fail($sformatf("ERRATUM: %s set by the reset, its toggle at %b before it", names[index], quiet[index]));
            end
            if (moving[index]) outcome = {outcome, $sformatf(" %s %s", names[index], status[index] === 1'b1 ? "raised" : "lost")};
        end
        if (status[31:5] !== 27'd0) fail($sformatf("IRQ_STATUS read %h", status));
        if (irq_level !== |status[4:0]) fail($sformatf("irq %b with IRQ_STATUS %b", irq_level, status[4:0]));
        $display("reset_sweep: result mode func corner %s case %s offset %0d hclk %0d period %.0f low %.0f toggles %b moving %b read %b irq %b edges %0d %0d margin %.0f%s",
                 corner, sweep_case, offset, hclk_phase, sample_period_seen, reset_low, quiet, moving, status[4:0], irq_level,
                 edge_after(stage1_time), edge_after(sample_up_time), ready_margin(quiet | moving), outcome);
    endtask

    // Stop a hung run
    initial begin
        #200000000;
        $fatal(1, "reset_sweep: watchdog expired at %0t", $realtime);
    end

    initial begin
        logic [4:0] quiet;
        logic [4:0] at_fall;
        logic [4:0] moving;
        longint     cause;
        void'($value$plusargs("corner=%s", corner));
        void'($value$plusargs("case=%s", sweep_case));
        void'($value$plusargs("offset_ps=%d", offset));
        void'($value$plusargs("hclk_phase_ps=%d", hclk_phase));
        void'($value$plusargs("events=%h", events));
        if (!$value$plusargs("sample_period_ps=%d", sample_period) || sample_period < 2)
            $fatal(1, "reset_sweep: no sample period given (+sample_period_ps)");
        if (!$value$plusargs("reset_length_ps=%d", reset_length) || reset_length < 1)
            $fatal(1, "reset_sweep: no sample reset length given (+reset_length_ps)");
        if (sweep_case != "a" && sweep_case != "b") $fatal(1, "reset_sweep: case %s, a or b expected", sweep_case);
        if (offset < 0 || offset >= sample_period) $fatal(1, "reset_sweep: offset %0d ps outside a cycle", offset);
        if (hclk_phase < 0 || hclk_phase >= HCLK_PERIOD) $fatal(1, "reset_sweep: hclk phase %0d ps", hclk_phase);

        start_block();
        $display("reset_sweep: corner %s case %s offset %0d ps hclk phase %0d ps", corner, sweep_case, offset, hclk_phase);
        $display("reset_sweep: clock clk_sample period %0d ps, rst_sample_n held low %0d ps", sample_period, reset_length);
        $display("reset_sweep: clock insertion %.1f ps (clk_sample) and %.1f ps (hclk)", sample_latency, fabric_latency);
        $display("reset_sweep: probe sample_up CLK to QN %.3f ps rising and %.3f ps falling", probe_rise, probe_fall);

        if (sweep_case == "a") begin
            // Raise the events, clear them and reset while every toggle is quiet
            raise_events(events);
            bus_write(REG_IRQ_STATUS, ALL_EVENTS);
            expect_read(REG_IRQ_STATUS, 32'd0, "after the clear");
            if (toggle_sync !== toggle) fail($sformatf("toggles %b not yet crossed (%b)", toggle, toggle_sync));
            moving = 5'd0;
            sample_reset(sample_cycle + 40, quiet);
        end else begin
            // Leave fit_error's toggle at 1, then lose the lock inside a record and reset after the move
            // The loss moves lock_lost's toggle two edges after the cycle with adc_valid low and
            // record_dropped's one edge later.
            raise_events(5'b01000);
            bus_write(REG_IRQ_STATUS, ALL_EVENTS);
            expect_read(REG_IRQ_STATUS, 32'd0, "after the clear");
            bus_write(REG_ENABLE, 32'd1);
            syncs_on = 1'b1;
            wait_sync(2);
            wait_read(REG_PIPE_STATUS, 32'h3, 32'h3, 20, "record open before the loss");
            quiet = toggle;
            moving = (5'h1 << LOCK_LOST) | (5'h1 << RECORD_DROPPED);
            cause = sample_cycle + 60;
            fork
                lose_lock(cause);
                sample_reset(cause + 2, at_fall);
                begin
                    @(toggle[LOCK_LOST]);
                    if (sample_cycle != cause + 2)
                        fail($sformatf("lock_lost toggle moved on edge %0d, edge %0d expected", sample_cycle, cause + 2));
                end
                begin
                    @(toggle[RECORD_DROPPED]);
                    if (sample_cycle != cause + 3)
                        fail($sformatf("record_dropped toggle moved on edge %0d, edge %0d expected", sample_cycle, cause + 3));
                end
            join
        end
        read_after_reset(quiet, moving);
        $display("reset_sweep: %0d clk_sample cycles, %.1f us simulated", sample_cycle, $realtime / 1.0e6);

        if (errors == 0) begin
            $display("RESET_SWEEP PASS");
        end else begin
            $display("RESET_SWEEP FAIL: %0d errors", errors);
            $fatal(1, "reset_sweep: failed");
        end
        $finish;
    end

endmodule
