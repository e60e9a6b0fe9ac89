// Record store scan rules
`timescale 1ps/100fs

module scan_rules_tb;

    // Register offsets
    localparam logic [15:0] REG_ID = 16'h0000;
    localparam logic [15:0] REG_STATUS = 16'h0004;
    localparam logic [15:0] REG_IRQ_STATUS = 16'h0008;
    localparam logic [15:0] REG_IRQ_ENABLE = 16'h000C;
    localparam logic [15:0] REG_CTRL = 16'h0040;
    localparam logic [15:0] REG_ENABLE = 16'h0044;
    localparam logic [15:0] REG_POSITION = 16'h0048;
    localparam logic [15:0] REG_WINDOW = 16'h004C;
    localparam logic [15:0] REG_FIT_CTRL = 16'h005C;
    localparam logic [15:0] REG_LP_BASE = 16'h0060;
    localparam logic [15:0] REG_LP_GAIN = 16'h0064;
    localparam logic [15:0] REG_WC_BASE = 16'h0068;
    localparam logic [15:0] REG_WC_GAIN = 16'h006C;
    localparam logic [15:0] REG_PIPE_STATUS = 16'h0070;
    localparam logic [15:0] REG_RECORDS = 16'h0074;
    localparam logic [15:0] REG_SYNC_ERRORS = 16'h0078;
    localparam logic [15:0] REG_NO_HALF_DROPS = 16'h007C;
    localparam logic [15:0] REG_SCAN_ID = 16'h0080;
    localparam logic [15:0] REG_FIT_SLOPE = 16'h0084;
    localparam logic [15:0] REG_FIT_CURVE = 16'h0088;
    localparam logic [15:0] REG_FIT_COUNT = 16'h008C;
    localparam logic [15:0] REG_TARGETS = 16'h0090;
    localparam logic [15:0] REG_VALID = 16'h0100;
    localparam logic [15:0] MAP_BASE = 16'h2000;

    // Register fields
    localparam logic [31:0] SCAN_START = 32'h1;
    localparam logic [31:0] FIT_START = 32'h2;
    localparam logic [31:0] COUNT_CLEAR = 32'h4;
    localparam logic [31:0] RECORD_DONE = 32'h01;
    localparam logic [31:0] FIT_DONE = 32'h04;
    localparam logic [31:0] FIT_ERROR = 32'h08;
    localparam logic [31:0] IRQ_ALL = 32'h1F;
    localparam logic [31:0] PIPE_LOCKED = 32'h01;
    localparam logic [31:0] PIPE_FIT_BUSY = 32'h10;
    localparam logic [31:0] PIPE_FIT_ERROR = 32'h20;
    localparam logic [11:0] BASE_RESET = 12'h800;

    // Specification figures in clk_sample cycles
    localparam int RECORD_CYCLES = 2048;
    localparam int PATTERN_BITS = 8192;
    localparam int WINDOW_LAGS = 192;
    localparam int RELEASE_GAP = 32;
    localparam int WRITE_LIMIT = 1200;
    localparam int FIT_LIMIT = 2000;

    // Event crossing to irq
    localparam int CROSSING = 40;

    // Set-up room before a sync
    localparam int SETUP_ROOM = 400;

    localparam longint HCLK_PERIOD = 2000;
    localparam int BUS_TIMEOUT = 64;
    localparam int RESET_CYCLES = 40;

    // Drive every pin this long after the edge of its clock
    localparam realtime DRIVE_SKEW = 100.0;

    // Window with lag 0 at index 96
    localparam int WINDOW_START = PATTERN_BITS - 96;
    localparam int PEAK_BASE = 96;

    // Read-back pulse taps
    localparam int TAP_SIDE = 16;
    localparam int TAP_CENTRE = 40;

    // Scan of the wrapping record
    localparam int WRAP_SCAN = 5;

    // Scan of the staged record
    localparam int STAGE_SCAN = 9;

    // Pass edge guard
    localparam int PASS_GUARD = 32;

    // Pipeline edges of a record
    localparam int CAPTURE_END = 0;
    localparam int ARRAY_START = 1;
    localparam int PEAK_START = 2;
    localparam int PEAK_END = 3;
    localparam int EDGES = 4;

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
    string  case_name = "fit";
    longint sample_period = 714;
    int     lags = 96;
    int     passes = 2;
    int     fit_zone = 5;
    int     wrap_zone = 3;
    int     wrap_offset = 17;
    int     stage_zone = 6;
    int     stage_offset = 41;
    int     stage_lag = 4;

    // Check counts
    int    checks = 0;
    int    errors = 0;
    int    part_checks = 0;
    int    part_errors = 0;
    string part_name = "setup";
    string part_kind = "";
    string part_lines [$];

    // Stream state
    longint cycle = 0;
    bit     pattern [PATTERN_BITS];
    int     frame_word = 0;
    int     frame_delay = 0;
    int     next_delay = 0;
    longint last_sync = -1;

    // East target pulses
    int          target_pulses = 0;
    longint      pulse_cycle = -1;
    logic [11:0] pulse_laser_power = 12'd0;
    logic [11:0] pulse_write_current = 12'd0;
    int          silent_changes = 0;
    logic [11:0] laser_power_before = 12'd0;
    logic [11:0] write_current_before = 12'd0;

    // Control record timings
    // In cycles after the opening sync. The entry time is when record_done reached irq, which
    // follows the write by the event crossing.
    longint edge_from [EDGES] = '{default: -1};
    longint edge_by [EDGES] = '{default: -1};
    longint control_entry = -1;

    function automatic void fail(string message);
        errors++;
        part_errors++;
        $error("scan_rules: %s: %s", part_name, message);
    endfunction

    function automatic void check(bit condition, string message);
        checks++;
        part_checks++;
        if (!condition) fail(message);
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

    // Fabric clock
    initial begin
        #1300;
        forever begin
            hclk = 1'b1;
            #(HCLK_PERIOD / 2);
            hclk = 1'b0;
            #(HCLK_PERIOD / 2);
        end
    end

    // Pattern

    function automatic void build_pattern(logic [15:0] seed, logic [15:0] taps);
        bit next_bit;
        for (int n = 0; n < 16; n++) pattern[n] = seed[n];
        for (int n = 16; n < PATTERN_BITS; n++) begin
            next_bit = 1'b0;
            for (int i = 3; i <= 15; i++) next_bit = next_bit ^ (taps[i] & pattern[n - 1 - i]);
            pattern[n] = next_bit;
        end
    endfunction

    function automatic int sign_at(int n);
        return pattern[((n % PATTERN_BITS) + PATTERN_BITS) % PATTERN_BITS] ? 1 : -1;
    endfunction

    // Read back one sample
    function automatic logic [7:0] sample_at(int n, int delay);
        int value;
        value = TAP_SIDE * sign_at(n - delay + 1) + TAP_CENTRE * sign_at(n - delay)
                + TAP_SIDE * sign_at(n - delay - 1);
        return value[7:0];
    endfunction

    // Stream of frames
    // Each frame is the pattern from bit 0 with the sync on its first cycle, and takes its delay from
    // next_delay at that sync. Waiters wake on the cycle count, so they always see last_sync set.
    initial begin
        build_pattern(16'hFFFF, 16'h6000);
        forever begin
            @(posedge clk_sample);
            if (frame_word == 0) begin
                frame_delay = next_delay;
                last_sync = cycle + 1;
            end
            cycle++;
            #(DRIVE_SKEW);
            adc_valid = 1'b1;
            adc_sync = (frame_word == 0);
            for (int lane = 0; lane < 4; lane++) begin
                adc_data[8 * lane +: 8] = sample_at(4 * frame_word + lane, frame_delay);
            end
            frame_word = (frame_word + 1) % RECORD_CYCLES;
        end
    end

    // Count target pulses and changes
    always @(posedge clk_sample) begin
        if (tgt_valid === 1'b1) begin
            target_pulses++;
            pulse_cycle = cycle;
            pulse_laser_power = tgt_laser_power;
            pulse_write_current = tgt_write_current;
        end else if (rst_sample_n && (tgt_laser_power !== laser_power_before
                                      || tgt_write_current !== write_current_before)) begin
            silent_changes++;
        end
        laser_power_before = tgt_laser_power;
        write_current_before = tgt_write_current;
    end

    function automatic longint sync_after(longint from);
        return last_sync + ((from - last_sync) / RECORD_CYCLES + 1) * RECORD_CYCLES;
    endfunction

    task automatic wait_cycle(longint due);
        while (cycle < due) @(cycle);
    endtask

    // Bus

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

    // Write values back to back
    // As in a pipelined master, each address phase is driven during the data phase before it and held
    // through its wait states.
    task automatic bus_write_run(input logic [15:0] address, input logic [31:0] values [$]);
        int count = values.size();
        int waits;
        if (count < 1) return;
        @(posedge hclk);
        #(DRIVE_SKEW);
        for (int i = 0; i <= count; i++) begin
            if (i < count) begin
                hsel = 1'b1;
                htrans = 2'b10;
                haddr = address;
                hwrite = 1'b1;
            end else begin
                hsel = 1'b0;
                htrans = 2'b00;
                hwrite = 1'b0;
            end

            // Wait out the data phase before
            waits = 0;
            do begin
                @(posedge hclk);
                waits++;
            end while (hreadyout !== 1'b1 && waits < BUS_TIMEOUT);
            if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
                fail($sformatf("write %0d of %0d to 0x%04h ended with hreadyout %b hresp %b", i, count, address,
                               hreadyout, hresp));
                break;
            end
            #(DRIVE_SKEW);
            if (i < count) hwdata = values[i];
        end
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = 32'd0;
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what,
                               input logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] value;
        bus_read(address, value);
        check((value & mask) === (expected & mask),
              $sformatf("%s: 0x%04h read 0x%08h, expected 0x%08h under mask 0x%08h", what, address, value,
                        expected, mask));
    endtask

    // Parts

    // Rule and control parts
    // A control part runs the set-up of a rule part without the case that the rule is about.
    task automatic begin_part(string name, string kind);
        part_name = name;
        part_kind = kind;
        part_checks = 0;
        part_errors = 0;
        $display("scan_rules: part %s (%s) begins at cycle %0d, %.1f us", name, kind, cycle, $realtime / 1.0e6);
    endtask

    task automatic end_part();
        string line;
        line = $sformatf("part %s (%s): %s, %0d of %0d checks failed", part_name, part_kind,
                         part_errors ? "FAIL" : "PASS", part_errors, part_checks);
        part_lines.push_back(line);
        $display("scan_rules: %s", line);
    endtask

    // Reset both domains
    task automatic reset_block();
        @(posedge clk_sample);
        #(DRIVE_SKEW);
        rst_sample_n = 1'b0;
        hresetn = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_sample);
        #(DRIVE_SKEW);
        rst_sample_n = 1'b1;
        @(posedge hclk);
        #(DRIVE_SKEW);
        hresetn = 1'b1;
        repeat (20) @(posedge hclk);
        expect_read(REG_STATUS, 32'h1, "after reset");
        check(tgt_valid === 1'b0 && tgt_laser_power === 12'd0 && tgt_write_current === 12'd0,
              $sformatf("east targets %h %h valid %b after reset", tgt_laser_power, tgt_write_current,
                        tgt_valid));
    endtask

    // Wait for the lock
    task automatic wait_locked();
        logic [31:0] status;
        longint limit = cycle + 3 * RECORD_CYCLES;
        do begin
            repeat (100) @(posedge clk_sample);
            bus_read(REG_PIPE_STATUS, status);
        end while (!(status & PIPE_LOCKED) && cycle < limit);
        check((status & PIPE_LOCKED) != 0, $sformatf("not locked by cycle %0d", cycle));
        $display("scan_rules:   locked by cycle %0d", cycle);
    endtask

    // Records

    // Open one record
    // Capture closes again before the record's closing sync, so that sync opens no second record.
    task automatic open_record(int zone, int offset, int delay, output longint opening);
        if (sync_after(cycle) - cycle < SETUP_ROOM) wait_cycle(sync_after(cycle) + 1);
        opening = sync_after(cycle);
        next_delay = delay;
        bus_write(REG_POSITION, zone << 8 | offset);
        bus_write(REG_ENABLE, 32'h1);
        check(cycle < opening - 10, $sformatf("set-up of the record ran to cycle %0d, past its sync at %0d", cycle,
                                              opening));
        wait_cycle(opening + 2);
        bus_write(REG_ENABLE, 32'h0);
        check(cycle < opening + RECORD_CYCLES - 10, "capture still open at the closing sync");
    endtask

    // Entry write window
    // Pass 0 starts 32 cycles after the closing sync, as no other record is in flight.
    function automatic longint entry_earliest(longint opening);
        return opening + RECORD_CYCLES + RELEASE_GAP + RECORD_CYCLES * passes;
    endfunction

    function automatic longint entry_deadline(longint opening);
        return entry_earliest(opening) + WRITE_LIMIT;
    endfunction

    // Wait for record_done on irq
    task automatic wait_record_done(longint limit, output longint seen);
        while (irq !== 1'b1 && cycle < limit) @(cycle);
        seen = (irq === 1'b1) ? cycle : -1;
    endtask

    // Match a position to the pulse's lag
    function automatic bit position_near(logic [11:0] position, int delay);
        return position >= 16 * (PEAK_BASE + delay) - 8 && position <= 16 * (PEAK_BASE + delay) + 8;
    endfunction

    // Write one entry
    task automatic write_entry(int zone, int offset, int delay, output int position);
        longint opening;
        longint seen;
        logic [31:0] low;
        int index = 64 * zone + offset;
        open_record(zone, offset, delay, opening);
        wait_record_done(entry_deadline(opening) + CROSSING, seen);
        check(seen >= 0, $sformatf("no record_done for entry %0d by cycle %0d", index, cycle));
        expect_read(REG_IRQ_STATUS, RECORD_DONE, "record_done of the entry");
        bus_write(REG_IRQ_STATUS, RECORD_DONE);
        bus_read(MAP_BASE + 8 * index, low);
        position = low[11:0];
        $display("scan_rules:   entry %0d (zone %0d offset %0d) opened at %0d, record_done at %0d (+%0d), position %0d",
                 index, zone, offset, opening, seen, seen - opening, position);
        check(position_near(low[11:0], delay),
              $sformatf("entry %0d position %0d, expected near %0d", index, position, 16 * (PEAK_BASE + delay)));
    endtask

    // Expected fit
    function automatic longint saturate16(longint value);
        if (value > 32767) return 32767;
        if (value < -32768) return -32768;
        return value;
    endfunction

    function automatic void expected_fit(input int offsets [3], input int positions [3], output longint slope,
                                         output longint curve);
        longint s [5];
        longint t [3];
        longint u;
        longint power;
        longint minor_a, minor_b, minor_c, minor_d, minor_e, minor_f;
        longint det, num_b, num_c;
        foreach (s[k]) s[k] = 0;
        foreach (t[k]) t[k] = 0;
        for (int i = 0; i < 3; i++) begin
            u = offsets[i] - 32;
            power = 1;
            for (int k = 0; k < 5; k++) begin
                s[k] += power;
                if (k < 3) t[k] += power * positions[i];
                power *= u;
            end
        end
        minor_a = s[2] * s[4] - s[3] * s[3];
        minor_b = s[1] * s[4] - s[2] * s[3];
        minor_c = s[1] * s[3] - s[2] * s[2];
        minor_d = s[0] * s[4] - s[2] * s[2];
        minor_e = s[0] * s[3] - s[1] * s[2];
        minor_f = s[0] * s[2] - s[1] * s[1];
        det = s[0] * minor_a - s[1] * minor_b + s[2] * minor_c;
        num_b = -t[0] * minor_b + t[1] * minor_d - t[2] * minor_e;
        num_c = t[0] * minor_c - t[1] * minor_e + t[2] * minor_f;

        // Divide, truncating toward zero
        slope = saturate16((256 * num_b) / det);
        curve = saturate16((4096 * num_c) / det);
    endfunction

    // Fit parts

    // Write three entries of the zone
    task automatic fit_setup(output int offsets [3], output int positions [3]);
        int delays [3] = '{0, 3, 7};
        offsets = '{10, 30, 50};
        reset_block();
        bus_write(REG_IRQ_ENABLE, RECORD_DONE);
        bus_write(REG_WINDOW, WINDOW_START);
        bus_write(REG_FIT_CTRL, fit_zone);
        expect_read(REG_LP_BASE, BASE_RESET, "LP_BASE at reset");
        expect_read(REG_LP_GAIN, 32'h0, "LP_GAIN at reset");
        expect_read(REG_WC_BASE, BASE_RESET, "WC_BASE at reset");
        expect_read(REG_WC_GAIN, 32'h0, "WC_GAIN at reset");
        wait_locked();
        for (int i = 0; i < 3; i++) write_entry(fit_zone, offsets[i], delays[i], positions[i]);

        // Check flags and count
        expect_read(REG_VALID + 4 * (2 * fit_zone), (32'h1 << offsets[0]) | (32'h1 << offsets[1]), "zone flags");
        expect_read(REG_VALID + 4 * (2 * fit_zone + 1), 32'h1 << (offsets[2] - 32), "zone flags");
        expect_read(REG_RECORDS, 32'd3, "three entries");
        expect_read(REG_SCAN_ID, 32'd0, "scan of the entries");
    endtask

    // Start and judge one fit
    // The commands are one CTRL write, or two with the zone's flags read between them or back to back.
    task automatic run_fit(logic [31:0] first, logic [31:0] second, bit back_to_back, bit success,
                           int offsets [3], int positions [3]);
        logic [31:0] commands [$];
        logic [31:0] slope_before;
        logic [31:0] curve_before;
        logic [31:0] targets_before;
        logic [31:0] scan_before;
        logic [31:0] records_before;
        logic [11:0] laser_power_pin;
        logic [11:0] write_current_pin;
        logic [31:0] expected_targets = {4'd0, BASE_RESET, 4'd0, BASE_RESET};
        longint slope;
        longint curve;
        longint written;
        int scan_starts = 0;
        int clears = 0;
        commands.push_back(first);
        if (second != 0) commands.push_back(second);

        // Take the state before
        bus_read(REG_FIT_SLOPE, slope_before);
        bus_read(REG_FIT_CURVE, curve_before);
        bus_read(REG_TARGETS, targets_before);
        bus_read(REG_SCAN_ID, scan_before);
        bus_read(REG_RECORDS, records_before);
        expect_read(REG_PIPE_STATUS, 32'h0, "fit state before the fit", PIPE_FIT_BUSY | PIPE_FIT_ERROR);
        bus_write(REG_IRQ_ENABLE, FIT_DONE | FIT_ERROR);
        bus_write(REG_IRQ_STATUS, IRQ_ALL);
        expect_read(REG_IRQ_STATUS, 32'h0, "before the fit");
        laser_power_pin = tgt_laser_power;
        write_current_pin = tgt_write_current;
        target_pulses = 0;
        silent_changes = 0;

        // Write the commands
        if (back_to_back) begin
            bus_write_run(REG_CTRL, commands);
            written = cycle;
            $display("scan_rules:   CTRL 0x%0h and 0x%0h written back to back by cycle %0d", first, second, written);
        end else begin
            foreach (commands[i]) begin
                if (i > 0) begin
                    expect_read(REG_VALID + 4 * (2 * fit_zone), 32'h0, "zone flags after scan_start");
                    expect_read(REG_VALID + 4 * (2 * fit_zone + 1), 32'h0, "zone flags after scan_start");
                end
                bus_write(REG_CTRL, commands[i]);
                written = cycle;
                $display("scan_rules:   CTRL 0x%0h written by cycle %0d", commands[i], written);
            end
        end
        foreach (commands[i]) begin
            if (commands[i] & SCAN_START) scan_starts++;
            if (commands[i] & COUNT_CLEAR) clears++;
        end

        // Wait out the fit
        wait_cycle(written + FIT_LIMIT + CROSSING);
        $display("scan_rules:   %0d tgt_valid pulses, targets %0d %0d on the pins by cycle %0d", target_pulses,
                 tgt_laser_power, tgt_write_current, cycle);
        if (target_pulses > 0)
            $display("scan_rules:   %s: last tgt_valid pulse at cycle %0d, %0d cycles after the write completed",
                     part_name, pulse_cycle, pulse_cycle - written);
        check(silent_changes == 0, $sformatf("targets changed %0d times without tgt_valid", silent_changes));

        // Check the outcome
        if (success) begin
            expected_fit(offsets, positions, slope, curve);
            $display("scan_rules:   expected slope %0d curve %0d from positions %0d %0d %0d", slope, curve,
                     positions[0], positions[1], positions[2]);
            check(target_pulses == 1, $sformatf("%0d tgt_valid pulses, expected 1", target_pulses));
            check(pulse_laser_power === BASE_RESET && pulse_write_current === BASE_RESET,
                  $sformatf("pulse carried targets %0d %0d, expected %0d %0d", pulse_laser_power,
                            pulse_write_current, BASE_RESET, BASE_RESET));
            check(tgt_laser_power === BASE_RESET && tgt_write_current === BASE_RESET,
                  $sformatf("targets on the pins %0d %0d, expected %0d %0d", tgt_laser_power, tgt_write_current,
                            BASE_RESET, BASE_RESET));
            expect_read(REG_FIT_COUNT, 32'd3, "FIT_COUNT of a fit of three entries");
            expect_read(REG_FIT_SLOPE, {16'd0, slope[15:0]}, "FIT_SLOPE");
            expect_read(REG_FIT_CURVE, {16'd0, curve[15:0]}, "FIT_CURVE");
            expect_read(REG_TARGETS, expected_targets, "TARGETS");
            expect_read(REG_PIPE_STATUS, 32'h0, "fit done", PIPE_FIT_BUSY | PIPE_FIT_ERROR);
            expect_read(REG_IRQ_STATUS, FIT_DONE, "fit done");
        end else begin
            check(target_pulses == 0, $sformatf("%0d tgt_valid pulses, expected none", target_pulses));
            check(tgt_laser_power === laser_power_pin && tgt_write_current === write_current_pin,
                  $sformatf("targets on the pins moved from %0d %0d to %0d %0d", laser_power_pin, write_current_pin,
                            tgt_laser_power, tgt_write_current));
            expect_read(REG_FIT_COUNT, 32'd0, "FIT_COUNT of a fit with no valid entry");
            expect_read(REG_FIT_SLOPE, slope_before, "FIT_SLOPE kept");
            expect_read(REG_FIT_CURVE, curve_before, "FIT_CURVE kept");
            expect_read(REG_TARGETS, targets_before, "TARGETS kept");
            expect_read(REG_PIPE_STATUS, PIPE_FIT_ERROR, "fit error", PIPE_FIT_BUSY | PIPE_FIT_ERROR);
            expect_read(REG_IRQ_STATUS, FIT_ERROR, "fit error");
        end
        check(irq === 1'b1, $sformatf("irq %b with the fit's event enabled", irq));

        // Check scan, count and flags
        expect_read(REG_SCAN_ID, (scan_before + scan_starts) & 32'hFF, "SCAN_ID after the commands");
        expect_read(REG_RECORDS, clears ? 32'd0 : records_before, "RECORDS after the commands");
        if (scan_starts) begin
            expect_read(REG_VALID + 4 * (2 * fit_zone), 32'h0, "zone flags after the fit");
            expect_read(REG_VALID + 4 * (2 * fit_zone + 1), 32'h0, "zone flags after the fit");
        end else begin
            expect_read(REG_VALID + 4 * (2 * fit_zone), (32'h1 << offsets[0]) | (32'h1 << offsets[1]),
                        "zone flags after the fit");
            expect_read(REG_VALID + 4 * (2 * fit_zone + 1), 32'h1 << (offsets[2] - 32), "zone flags after the fit");
        end
    endtask

    task automatic fit_part(string name, string kind, logic [31:0] first, logic [31:0] second, bit back_to_back,
                            bit success);
        int offsets [3];
        int positions [3];
        begin_part(name, kind);
        fit_setup(offsets, positions);
        run_fit(first, second, back_to_back, success, offsets, positions);
        end_part();
    endtask

    task automatic run_fit_case();
        $display("scan_rules: fits of zone %0d after three entries, gains 0 and bases 0x800", fit_zone);
        fit_part("ctrl_0x3", "rule", SCAN_START | FIT_START, 32'h0, 1'b0, 1'b0);
        fit_part("ctrl_0x7", "rule", COUNT_CLEAR | SCAN_START | FIT_START, 32'h0, 1'b0, 1'b0);
        fit_part("ctrl_0x1_then_0x2", "control", SCAN_START, FIT_START, 1'b0, 1'b0);
        fit_part("ctrl_0x1_0x2_back_to_back", "control", SCAN_START, FIT_START, 1'b1, 1'b0);
        fit_part("ctrl_0x2", "control", FIT_START, 32'h0, 1'b0, 1'b1);
    endtask

    // Record parts

    // Reset, advance the scan and lock
    task automatic record_setup(int scan);
        reset_block();
        bus_write(REG_IRQ_ENABLE, RECORD_DONE);
        bus_write(REG_WINDOW, WINDOW_START);
        repeat (scan) bus_write(REG_CTRL, SCAN_START);
        expect_read(REG_SCAN_ID, scan, "scan of the record");
        wait_locked();
    endtask

    // Report record_done
    task automatic report_record_done(longint opening, longint seen);
        if (seen >= 0) begin
            $display("scan_rules:   record_done at cycle %0d, %0d cycles after the opening sync", seen,
                     seen - opening);
        end else begin
            $display("scan_rules:   no record_done by cycle %0d", cycle);
        end
    endtask

    // Judge one record after its latest entry write
    task automatic check_record(int index, int delay, bit kept, int scan);
        logic [31:0] word;
        logic [31:0] low;

        // Check scan, counts and events
        expect_read(REG_SCAN_ID, scan % 256, "SCAN_ID, 8 bits, wrapping");
        expect_read(REG_RECORDS, kept ? 32'd1 : 32'd0, "RECORDS");
        expect_read(REG_IRQ_STATUS, kept ? RECORD_DONE : 32'h0, "IRQ_STATUS");
        check(irq === kept, $sformatf("irq %b with record_done enabled", irq));
        expect_read(REG_SYNC_ERRORS, 32'd0, "SYNC_ERRORS");
        expect_read(REG_NO_HALF_DROPS, 32'd0, "NO_HALF_DROPS");

        // Check every valid flag
        for (int w = 0; w < 32; w++) begin
            bus_read(REG_VALID + 4 * w, word);
            if (w == index / 32) begin
                check(word === (kept ? 32'h1 << (index % 32) : 32'h0),
                      $sformatf("VALID[%0d] 0x%08h, entry %0d %s", w, word, index, kept ? "valid" : "not valid"));
            end else begin
                check(word === 32'h0, $sformatf("VALID[%0d] 0x%08h, expected 0", w, word));
            end
        end
        if (kept) begin
            bus_read(MAP_BASE + 8 * index, low);
            check(position_near(low[11:0], delay), $sformatf("entry %0d position %0d, expected near %0d", index,
                                                             low[11:0], 16 * (PEAK_BASE + delay)));
        end
    endtask

    // Wrap parts

    // Start scans during one record
    task automatic wrap_part(int starts, string kind);
        int index = 64 * wrap_zone + wrap_offset;
        int delay = 4;
        longint opening;
        longint run_from;
        longint run_to;
        longint seen;
        longint margin;
        logic [31:0] commands [$];

        begin_part($sformatf("scan_start_x%0d", starts), kind);
        record_setup(WRAP_SCAN);

        // Open the record and start scans
        open_record(wrap_zone, wrap_offset, delay, opening);
        run_from = cycle;
        repeat (starts) commands.push_back(SCAN_START);
        bus_write_run(REG_CTRL, commands);
        run_to = cycle;
        margin = entry_earliest(opening) - run_to;
        $display("scan_rules:   record of entry %0d opened at %0d in scan %0d", index, opening, WRAP_SCAN);
        if (starts > 0) begin
            $display("scan_rules:   %0d scan_start writes from cycle %0d, %0d after the opening sync, to %0d", starts,
                     run_from, run_from - opening, run_to);
            $display("scan_rules:   %.2f us of writes, %.1f hclk cycles each",
                     (run_to - run_from) * sample_period / 1.0e6,
                     real'(run_to - run_from) * sample_period / HCLK_PERIOD / starts);
            $display("scan_rules:   %s: margin %0d cycles (%.2f us) from the last write to the earliest %s at %0d",
                     part_name, margin, margin * sample_period / 1.0e6, "entry write", entry_earliest(opening));
            check(margin > 0, "the writes did not finish before the earliest entry write");
        end

        // Wait past the latest entry write
        wait_record_done(entry_deadline(opening) + CROSSING, seen);
        report_record_done(opening, seen);
        wait_cycle(entry_deadline(opening) + CROSSING);
        check_record(index, delay, starts == 0, WRAP_SCAN + starts);
        end_part();
    endtask

    task automatic run_wrap_case();
        $display("scan_rules: scan_start writes during the life of one record, entry %0d",
                 64 * wrap_zone + wrap_offset);
        wrap_part(0, "control");
        wrap_part(255, "control");
        wrap_part(256, "rule");
    endtask

    // Stage parts

    // Note one pipeline edge
    // Each edge is bounded by two status reads: it came after the start of the last read that showed
    // the old state, and by the end of the first that showed the new one.
    task automatic note_edge(int edge_index, bit reached, longint asked, longint answered, longint opening);
        if (edge_by[edge_index] >= 0) return;
        if (reached) begin
            edge_by[edge_index] = answered - opening;
        end else begin
            edge_from[edge_index] = asked - opening;
        end
    endtask

    // Follow the record through the pipeline
    task automatic follow_record(longint opening);
        logic [31:0] status;
        longint asked;
        longint seen = -1;
        bit following = 1'b1;
        foreach (edge_from[e]) begin
            edge_from[e] = -1;
            edge_by[e] = -1;
        end
        control_entry = -1;

        // Read PIPE_STATUS until record_done
        fork
            begin
                wait_record_done(entry_deadline(opening) + CROSSING, seen);
                following = 1'b0;
            end
            while (following) begin
                asked = cycle;
                bus_read(REG_PIPE_STATUS, status);
                note_edge(CAPTURE_END, status[1] === 1'b0, asked, cycle, opening);
                note_edge(ARRAY_START, status[2] === 1'b1, asked, cycle, opening);
                note_edge(PEAK_START, status[3] === 1'b1, asked, cycle, opening);
                note_edge(PEAK_END, edge_by[PEAK_START] >= 0 && status[3] === 1'b0, asked, cycle, opening);
            end
        join
        report_record_done(opening, seen);
        if (seen >= 0) control_entry = seen - opening;
    endtask

    // Window of a stage in the control record
    // Edges are taken at their safe bounds, and pass edges PASS_GUARD cycles clear, as the feeder runs
    // ahead of the reads. The peak unit's time ends at the entry time, which follows the write.
    function automatic void stage_window(string stage, output longint first, output longint last);
        int pass;
        first = 1;
        last = 0;
        if (stage == "capture") begin
            last = edge_from[CAPTURE_END];
        end else if ($sscanf(stage, "array pass %d", pass) == 1) begin
            first = edge_by[ARRAY_START] + pass * RECORD_CYCLES + (pass > 0 ? PASS_GUARD : 0);
            last = (pass == passes - 1) ? edge_from[PEAK_START]
                                        : edge_from[ARRAY_START] + (pass + 1) * RECORD_CYCLES - PASS_GUARD;
        end else if (stage == "peak unit") begin
            first = edge_by[PEAK_START];
            last = control_entry;
        end
    endfunction

    // Control timings complete
    function automatic bit control_measured();
        foreach (edge_from[e]) if (edge_from[e] < 0 || edge_by[e] < 0) return 1'b0;
        return control_entry > 0;
    endfunction

    // Measure the record with no scan_start
    task automatic stage_control();
        int index = 64 * stage_zone + stage_offset;
        longint opening;

        begin_part("control", "control");
        record_setup(STAGE_SCAN);
        open_record(stage_zone, stage_offset, stage_lag, opening);
        $display("scan_rules:   record of entry %0d opened at %0d in scan %0d", index, opening, STAGE_SCAN);
        follow_record(opening);
        wait_cycle(entry_deadline(opening) + CROSSING);

        // Check the measured stages
        check(control_measured(), "not every stage edge or the entry time was measured");
        check(edge_by[ARRAY_START] + passes * RECORD_CYCLES < edge_from[PEAK_START]
              && edge_by[PEAK_START] < edge_from[PEAK_END] && edge_from[PEAK_END] < control_entry,
              "stage edges out of order");
        $display("scan_rules:   %s: stages capture to +%0d..+%0d, array from +%0d..+%0d, peak unit from +%0d..+%0d",
                 part_name, edge_from[CAPTURE_END], edge_by[CAPTURE_END], edge_from[ARRAY_START],
                 edge_by[ARRAY_START], edge_from[PEAK_START], edge_by[PEAK_START]);
        $display("scan_rules:   %s: entry time +%0d on irq, entry written +%0d..+%0d", part_name, control_entry,
                 edge_from[PEAK_END], edge_by[PEAK_END]);
        check_record(index, stage_lag, 1'b1, STAGE_SCAN);
        end_part();
    endtask

    // Start one scan at a chosen delay after the opening sync
    task automatic stage_part(string name, string stage, longint delay);
        int index = 64 * stage_zone + stage_offset;
        longint opening;
        longint started;
        longint written;
        longint first;
        longint last;
        longint margin;
        longint seen;

        begin_part(name, "rule");
        check(control_measured(), "no stage timings from the control part");
        record_setup(STAGE_SCAN);
        open_record(stage_zone, stage_offset, stage_lag, opening);
        $display("scan_rules:   record of entry %0d opened at %0d in scan %0d", index, opening, STAGE_SCAN);

        // Write CTRL once
        wait_cycle(opening + delay);
        started = cycle - opening;
        bus_write(REG_CTRL, SCAN_START);
        written = cycle - opening;
        margin = control_entry - written;
        stage_window(stage, first, last);
        $display("scan_rules:   scan_start meant for %s at delay %0d, written from +%0d to +%0d, stage +%0d..+%0d",
                 stage, delay, started, written, first, last);
        $display("scan_rules:   %s: margin %0d cycles (%.2f us) from the write to the entry time +%0d, delay %0d, %s",
                 part_name, margin, margin * sample_period / 1.0e6, control_entry, delay, stage);
        check(first <= last && started >= first && written <= last,
              $sformatf("write from +%0d to +%0d outside %s at +%0d..+%0d", started, written, stage, first, last));

        // Wait past the latest entry write
        wait_record_done(entry_deadline(opening) + CROSSING, seen);
        report_record_done(opening, seen);
        wait_cycle(entry_deadline(opening) + CROSSING);
        check_record(index, stage_lag, 1'b0, STAGE_SCAN + 1);
        end_part();
    endtask

    task automatic run_stage_case();
        $display("scan_rules: one scan_start at each stage of one record's life, entry %0d",
                 64 * stage_zone + stage_offset);
        stage_control();
        stage_part("capture_early", "capture", 24);
        stage_part("capture_mid", "capture", RECORD_CYCLES / 2);
        stage_part("pass_0_early", "array pass 0", edge_by[ARRAY_START] + 256);

        // Hit the last pass, which hands its mark to the peak unit
        stage_part($sformatf("pass_%0d_mid", passes - 1), $sformatf("array pass %0d", passes - 1),
                   edge_by[ARRAY_START] + (passes - 1) * RECORD_CYCLES + RECORD_CYCLES / 2);

        // Close in on the entry write
        stage_part("peak_300", "peak unit", control_entry - 300);
        stage_part("peak_100", "peak unit", control_entry - 100);
        stage_part("peak_40", "peak unit", control_entry - 40);
    endtask

    // Stop a hung run
    initial begin
        #1;
        #(2_000_000.0 * sample_period);
        $fatal(1, "scan_rules: watchdog expired in part %s at cycle %0d", part_name, cycle);
    end

    initial begin
        logic [31:0] id;
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("period_ps=%d", sample_period));
        void'($value$plusargs("lags=%d", lags));
        passes = (WINDOW_LAGS + lags - 1) / lags;
        $display("scan_rules: case %s, clk_sample %0d ps, hclk %0d ps, %0d lags in %0d passes", case_name,
                 sample_period, HCLK_PERIOD, lags, passes);

        // Name the block under test
        reset_block();
        bus_read(REG_ID, id);
        $display("scan_rules: ID 0x%08h", id);

        if (case_name == "fit") begin
            run_fit_case();
        end else if (case_name == "wrap") begin
            run_wrap_case();
        end else if (case_name == "stage") begin
            run_stage_case();
        end else begin
            check(1'b0, $sformatf("unknown case %s", case_name));
        end

        // Give the verdict
        $display("scan_rules: case %s, %.1f us run", case_name, $realtime / 1.0e6);
        foreach (part_lines[i]) $display("scan_rules: %s", part_lines[i]);
        if (errors == 0 && part_lines.size() > 0) begin
            $display("SCAN_RULES PASS: %0d checks, 0 failed", checks);
        end else begin
            $display("SCAN_RULES FAIL: %0d checks, %0d failed", checks, errors);
            $fatal(1, "scan_rules: failed");
        end
        $finish;
    end

endmodule
