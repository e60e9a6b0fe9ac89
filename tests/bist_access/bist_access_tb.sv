// Sample-side access across BIST entry and resets
`timescale 1ps/100fs

module bist_access_tb;

    // Register offsets
    localparam logic [15:0] REG_STATUS = 16'h0004;
    localparam logic [15:0] REG_WINDOW = 16'h004C;
    localparam logic [15:0] REG_LP_GAIN = 16'h0064;
    localparam logic [15:0] MAP_BASE = 16'h2000;

    // Clock and limits
    localparam longint HCLK_PERIOD = 2000;
    localparam int ACCESS_LIMIT = 32;
    localparam int BIST_LIMIT = 3000;
    localparam int READY_POLLS = 100;

    // Terms of each minimum reset length
    localparam int RESET_SAMPLE_CYCLES = 24;
    localparam int RESET_HCLK_CYCLES = 8;

    // Drive every pin this long after the edge of its clock
    localparam realtime DRIVE_SKEW = 100.0;

    // Access kinds
    localparam int KIND_WRITE = 0;
    localparam int KIND_REGISTER = 1;
    localparam int KIND_MAP = 2;

    // Responses
    localparam int RESPONSE_OKAY = 0;
    localparam int RESPONSE_ERROR = 1;
    localparam int RESPONSE_HUNG = 2;
    localparam int RESPONSE_ABANDONED = 3;

    // What each case meets
    localparam int MEETS_BIST = 0;
    localparam int MEETS_SAMPLE_RESET = 1;
    localparam int MEETS_FABRIC_RESET = 2;

    // Failure classes
    localparam int CLASS_HANG = 0;
    localparam int CLASS_LATE = 1;
    localparam int CLASS_APPLIED_ERROR = 2;
    localparam int CLASS_LOST_OKAY = 3;
    localparam int CLASS_WRONG_VALUE = 4;
    localparam int CLASS_WRONG_READ = 5;
    localparam int CLASS_ERROR_FORM = 6;
    localparam int CLASS_NOT_READY = 7;
    localparam int CLASS_NO_ANSWER = 8;
    localparam int CLASS_SETUP = 9;
    localparam int CLASSES = 10;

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
    string kinds_text = "write,register,map";
    string lengths_text = "1,2,3,4";
    longint start_first = 0;
    longint start_last = 3000;
    longint start_step = 125;
    int phases = 2;
    string reset_text = "";
    int meets = MEETS_BIST;

    // Reset lengths at this period
    int sample_reset_cycles;
    realtime fabric_reset_low;

    // Data phases start half a ps off the grid, so no edge of hclk or mbist_en meets a clk_sample edge
    real phase_first = 37.5;
    int hang_cycles = 100;

    // Sweep lists
    int kinds[$];
    int lengths[$];

    // Tallies
    int errors = 0;
    int planned_cases = 0;
    int cases = 0;
    int okays = 0;
    int error_responses = 0;
    int hangs = 0;
    int abandons = 0;
    int longest = 0;
    int longest_first = 0;
    int class_counts[CLASSES];
    string class_cases[CLASSES];

    // Failing starts of the running group, as ranges per class
    bit case_classes[CLASSES];
    bit range_open[CLASSES];
    longint range_first[CLASSES];
    longint range_last[CLASSES];
    string group_ranges[CLASSES];

    // Values held in the block
    logic [31:0] window_value = 32'd0;
    int value_number = 0;

    // Name classes and kinds in the report
    function automatic string class_name(int number);
        case (number)
            CLASS_HANG: return "hang";
            CLASS_LATE: return "late";
            CLASS_APPLIED_ERROR: return "error_but_applied";
            CLASS_LOST_OKAY: return "okay_not_applied";
            CLASS_WRONG_VALUE: return "wrong_value";
            CLASS_WRONG_READ: return "wrong_read";
            CLASS_ERROR_FORM: return "error_form";
            CLASS_NOT_READY: return "not_ready";
            CLASS_NO_ANSWER: return "no_answer";
            default: return "setup";
        endcase
    endfunction

    function automatic string kind_name(int kind);
        case (kind)
            KIND_WRITE: return "write";
            KIND_REGISTER: return "register";
            default: return "map";
        endcase
    endfunction

    function automatic string response_name(int response);
        case (response)
            RESPONSE_OKAY: return "OKAY";
            RESPONSE_ERROR: return "ERROR";
            RESPONSE_ABANDONED: return "abandoned";
            default: return "hung";
        endcase
    endfunction

    // Name the pin that the cases move and how long it moves
    function automatic string pin_name();
        case (meets)
            MEETS_SAMPLE_RESET: return "rst_sample_n";
            MEETS_FABRIC_RESET: return "hresetn";
            default: return "mbist_en";
        endcase
    endfunction

    function automatic string length_name(int length);
        case (meets)
            MEETS_SAMPLE_RESET: return $sformatf("rst_sample_n low %0d cycles", length);
            MEETS_FABRIC_RESET: return "hresetn low";
            default: return $sformatf("%0d cycles", length);
        endcase
    endfunction

    // Report one failure
    function automatic void fail(string message);
        errors++;
        $error("bist_access: %s", message);
    endfunction

    // Count a failure outside the cases under set-up
    function automatic void fail_setup(string message);
        class_counts[CLASS_SETUP]++;
        fail(message);
    endfunction

    // Count one failure of a case under its class
    function automatic void fail_case(int number, string where, string message);
        if (!case_classes[number]) class_counts[number]++;
        case_classes[number] = 1'b1;
        fail($sformatf("%s: %s: %s", class_name(number), where, message));
    endfunction

    // Close the open range of one class
    function automatic void close_range(int number);
        if (range_open[number]) begin
            if (group_ranges[number] != "") group_ranges[number] = {group_ranges[number], ","};
            if (range_first[number] == range_last[number]) begin
                group_ranges[number] = {group_ranges[number], $sformatf(" %0d", range_first[number])};
            end else begin
                group_ranges[number] = {group_ranges[number], $sformatf(" %0d-%0d", range_first[number],
                                                                        range_last[number])};
            end
        end
        range_open[number] = 1'b0;
    endfunction

    // Add the classes of one case to the ranges of its group
    function automatic void note_case(longint start);
        for (int number = 0; number < CLASSES; number++) begin
            if (case_classes[number]) begin
                if (range_open[number] && range_last[number] == start - start_step) begin
                    range_last[number] = start;
                end else begin
                    close_range(number);
                    range_open[number] = 1'b1;
                    range_first[number] = start;
                    range_last[number] = start;
                end
            end
            case_classes[number] = 1'b0;
        end
    endfunction

    // Split a comma list of whole numbers
    function automatic void parse_numbers(string text, ref int values[$]);
        int first = 0;
        values.delete();
        for (int i = 0; i <= text.len(); i++) begin
            if (i == text.len() || text.getc(i) == ",") begin
                if (i > first) values.push_back(text.substr(first, i - 1).atoi());
                first = i + 1;
            end
        end
    endfunction

    // Split a comma list of access kinds
    function automatic void parse_kinds(string text, ref int values[$]);
        int first = 0;
        string word;
        values.delete();
        for (int i = 0; i <= text.len(); i++) begin
            if (i == text.len() || text.getc(i) == ",") begin
                if (i > first) begin
                    word = text.substr(first, i - 1);
                    if (word == "write") values.push_back(KIND_WRITE);
                    else if (word == "register") values.push_back(KIND_REGISTER);
                    else if (word == "map") values.push_back(KIND_MAP);
                    else fail($sformatf("unknown access kind %s", word));
                end
                first = i + 1;
            end
        end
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
    // A longer hclk cycle is safe for every path, so the bench places each data phase against
    // clk_sample this way while the bus is idle.
    realtime hclk_stretch = 0.0;
    initial begin
        #1300;
        forever begin
            hclk = 1'b1;
            #(HCLK_PERIOD / 2);
            hclk = 1'b0;
            #(HCLK_PERIOD / 2 + hclk_stretch);
            hclk_stretch = 0.0;
        end
    end

    // Run one AHB transfer from the next hclk edge and return its response
    task automatic bus_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                                output int response, output logic [31:0] read_data, output int cycles,
                                output realtime data_start, output bit error_form);
        @(posedge hclk);
        #(DRIVE_SKEW);
        issue_transfer(write, address, data, response, read_data, cycles, data_start, error_form);
    endtask

    // Run one AHB transfer whose address phase is driven now, just after an hclk edge
    // The transfer ends on the first edge that samples hreadyout high, and cycles counts the hclk
    // cycles from the start of the data phase to that edge. A transfer still waiting after
    // hang_cycles is given up as hung. One under way when hresetn falls is abandoned, as a master
    // drives IDLE during a fabric reset, at the latest DRIVE_SKEW after the fall.
    task automatic issue_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                                  output int response, output logic [31:0] read_data, output int cycles,
                                  output realtime data_start, output bit error_form);
        logic last_resp;
        last_resp = 1'b0;
        response = RESPONSE_HUNG;
        read_data = 32'hx;
        cycles = 0;
        data_start = $realtime;
        error_form = 1'b1;

        // Drive the address phase
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = address;
        hwrite = write;

        // Drive the data phase
        @(posedge hclk or negedge hresetn);
        if (hresetn === 1'b1) begin
            data_start = $realtime;
            #(DRIVE_SKEW);
            hsel = 1'b0;
            htrans = 2'b00;
            hwrite = 1'b0;
            hwdata = data;
        end

        // Wait for hreadyout
        while (response == RESPONSE_HUNG && cycles < hang_cycles && hresetn === 1'b1) begin
            @(posedge hclk or negedge hresetn);
            if (hresetn === 1'b1) begin
                cycles++;
                if (hreadyout === 1'b1) begin
                    read_data = hrdata;
                    if (hresp === 1'b0) begin
                        response = RESPONSE_OKAY;
                    end else begin
                        response = RESPONSE_ERROR;
                        error_form = (hresp === 1'b1) && (last_resp === 1'b1) && (cycles > 1);
                    end
                end else begin
                    last_resp = hresp;
                end
            end
        end

        // Abandon the transfer during a fabric reset
        if (response == RESPONSE_HUNG && hresetn !== 1'b1) begin
            response = RESPONSE_ABANDONED;
            hsel = 1'b0;
            htrans = 2'b00;
            hwrite = 1'b0;
            hwdata = 32'd0;
        end else begin
            #(DRIVE_SKEW);
            hwdata = 32'd0;
        end
    endtask

    // Run a plain transfer, which must end with OKAY in time
    task automatic plain_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                                  output logic [31:0] read_data, output bit okay);
        int response;
        int cycles;
        realtime data_start;
        bit error_form;
        bus_transfer(write, address, data, response, read_data, cycles, data_start, error_form);
        okay = response == RESPONSE_OKAY && cycles <= ACCESS_LIMIT;
        if (response == RESPONSE_HUNG) recover_fabric();
    endtask

    // Pulse hresetn to free a hung bus
    // The low time covers 8 hclk and 26 clk_sample cycles at either period.
    task automatic recover_fabric();
        $display("bist_access: bus hung, resetting the fabric at %.3f us", $realtime / 1.0e6);
        @(posedge hclk);
        #(DRIVE_SKEW);
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = 32'd0;
        hresetn = 1'b0;
        #(40 * sample_period);
        @(posedge hclk);
        #(DRIVE_SKEW);
        hresetn = 1'b1;
        repeat (20) @(posedge hclk);
    endtask

    // Poll STATUS until the sample side is ready and out of BIST
    task automatic wait_sample_ready(output bit ready);
        logic [31:0] status;
        bit okay;
        ready = 1'b0;
        for (int poll = 0; poll < READY_POLLS && !ready; poll++) begin
            plain_transfer(1'b0, REG_STATUS, 32'd0, status, okay);
            if (okay && status === 32'h1) ready = 1'b1;
        end
    endtask

    // Place the next address phase so that its data phase begins offset ps after a clk_sample edge
    // Returns once the hclk edge before the address phase has passed, so the next transfer's first
    // edge is the planned one.
    task automatic align_data_phase(input real offset, output realtime data_start);
        realtime edge_time;
        realtime now;
        realtime address_time;
        real stretch;

        // Pick an address edge well ahead
        @(posedge clk_sample);
        edge_time = $realtime;
        @(posedge hclk);
        now = $realtime;
        address_time = edge_time + offset - HCLK_PERIOD;
        while (address_time < now + 3 * HCLK_PERIOD) address_time += sample_period;

        // Stretch one low half onto that edge
        stretch = address_time - (now + HCLK_PERIOD);
        while (stretch >= HCLK_PERIOD) stretch -= HCLK_PERIOD;
        while (stretch < 0.0) stretch += HCLK_PERIOD;
        hclk_stretch = stretch;
        #(address_time - HCLK_PERIOD / 2 - $realtime);
        data_start = address_time + HCLK_PERIOD;
    endtask

    // Pick a new value for WINDOW.start, never the one held
    function automatic logic [31:0] next_window();
        logic [31:0] value;
        value_number++;
        value = {19'd0, 13'(value_number * 97 + 1)};
        if (value == window_value) value = {19'd0, 13'(value + 1)};
        return value;
    endfunction

    // Run one access with an mbist_en pulse start ps after its data phase begins
    task automatic run_case(input int kind, input longint start, input int length, input real offset);
        string where;
        logic [15:0] address;
        logic [31:0] data;
        logic [31:0] expected;
        logic [31:0] old_value;
        logic [31:0] read_data;
        logic [31:0] value;
        realtime planned;
        realtime data_start;
        int response;
        int cycles;
        bit error_form;
        bit okay;
        bit ready;

        cases++;
        where = $sformatf("%s, mbist_en at %0d ps for %0d cycles, data phase %.1f ps after clk_sample",
                          kind_name(kind), start, length, offset);
        old_value = window_value;
        data = 32'd0;
        expected = 32'd0;

        // Set up the access
        case (kind)
            KIND_WRITE: begin
                address = REG_WINDOW;
                data = next_window();
            end
            KIND_REGISTER: begin
                address = REG_LP_GAIN;
                value_number++;
                expected = {16'd0, 16'(16'h4000 + value_number)};
                plain_transfer(1'b1, REG_LP_GAIN, expected, read_data, okay);
                if (!okay) fail_case(CLASS_SETUP, where, "write of LP_GAIN before the case failed");
            end
            default: begin
                address = MAP_BASE + 16'(8 * (cases % 1024));
            end
        endcase

        // Run the access and the pulse together
        align_data_phase(offset, planned);
        fork
            bus_transfer(kind == KIND_WRITE, address, data, response, read_data, cycles, data_start, error_form);
            begin
                #(planned + start - $realtime);
                mbist_en = 1'b1;
                #(length * sample_period);
                mbist_en = 1'b0;
            end
        join
        if (data_start < planned - 1.0 || data_start > planned + 1.0) begin
            fail_case(CLASS_SETUP, where, $sformatf("data phase began at %.1f ps, planned %.1f ps", data_start,
                                                    planned));
        end

        // Judge the response
        case (response)
            RESPONSE_OKAY: okays++;
            RESPONSE_ERROR: error_responses++;
            default: hangs++;
        endcase
        if (response == RESPONSE_HUNG) begin
            fail_case(CLASS_HANG, where, $sformatf("hreadyout still low after %0d hclk cycles", cycles));
            recover_fabric();
        end else if (cycles > ACCESS_LIMIT) begin
            fail_case(CLASS_LATE, where, $sformatf("%s after %0d hclk cycles", response == RESPONSE_OKAY ?
                                                   "OKAY" : "ERROR", cycles));
        end
        if (response == RESPONSE_ERROR && !error_form) begin
            fail_case(CLASS_ERROR_FORM, where, "ERROR without a first cycle of hresp high and hreadyout low");
        end

        // Judge a read by its data
        if (response == RESPONSE_OKAY && kind != KIND_WRITE && read_data !== expected) begin
            fail_case(CLASS_WRONG_READ, where, $sformatf("OKAY with %h, expected %h", read_data, expected));
        end

        // Wait for the end of BIST
        wait_sample_ready(ready);
        if (!ready) fail_case(CLASS_NOT_READY, where, "STATUS never read sample_ready alone after the pulse");

        // Read WINDOW back
        plain_transfer(1'b0, REG_WINDOW, 32'd0, value, okay);
        if (!okay) begin
            fail_case(CLASS_NO_ANSWER, where, "plain read of WINDOW after the case did not end with OKAY");
        end else if (kind == KIND_WRITE) begin
            if (response == RESPONSE_OKAY && value !== data) begin
                fail_case(value === old_value ? CLASS_LOST_OKAY : CLASS_WRONG_VALUE, where,
                          $sformatf("OKAY, then WINDOW read %h, written %h, old %h", value, data, old_value));
            end else if (response == RESPONSE_ERROR && value !== old_value) begin
                fail_case(value === data ? CLASS_APPLIED_ERROR : CLASS_WRONG_VALUE, where,
                          $sformatf("ERROR, then WINDOW read %h, written %h, old %h", value, data, old_value));
            end else if (response == RESPONSE_HUNG && value !== old_value && value !== data) begin
                fail_case(CLASS_WRONG_VALUE, where, $sformatf("hung, then WINDOW read %h, written %h, old %h",
                                                              value, data, old_value));
            end
            if (!$isunknown(value)) window_value = value;
        end else if (value !== old_value) begin
            fail_case(CLASS_WRONG_VALUE, where, $sformatf("WINDOW read %h, expected %h", value, old_value));
        end

        // Read the accessed register or entry again
        if (kind != KIND_WRITE) begin
            plain_transfer(1'b0, address, 32'd0, value, okay);
            if (!okay) begin
                fail_case(CLASS_NO_ANSWER, where, $sformatf("plain read of 0x%04h after the case was not OKAY",
                                                            address));
            end else if (value !== expected) begin
                fail_case(CLASS_WRONG_VALUE, where, $sformatf("plain read of 0x%04h gave %h, expected %h", address,
                                                              value, expected));
            end
        end
    endtask

    // Hold rst_sample_n low for its minimum length from fall_time on
    task automatic pulse_sample_reset(input realtime fall_time);
        #(fall_time - $realtime);
        rst_sample_n = 1'b0;
        #(sample_reset_cycles * sample_period);
        rst_sample_n = 1'b1;
    endtask

    // Hold hresetn low for its minimum length from fall_time on, then read register at once
    // The pin rises just after the first hclk edge that ends the minimum, and the read's address
    // phase is driven with it, so the slave samples the transfer in the first cycle after the reset.
    task automatic pulse_fabric_reset(input realtime fall_time, input logic [15:0] register, output realtime low,
                                      output int response, output logic [31:0] read_data, output int cycles);
        realtime fall;
        realtime data_start;
        bit error_form;
        #(fall_time - $realtime);
        hresetn = 1'b0;
        fall = $realtime;
        #(fabric_reset_low - DRIVE_SKEW);
        @(posedge hclk);
        #(DRIVE_SKEW);
        hresetn = 1'b1;
        low = $realtime - fall;
        issue_transfer(1'b0, register, 32'd0, response, read_data, cycles, data_start, error_form);
    endtask

    // Write a fresh value to WINDOW and read it back
    task automatic check_window(input string where);
        logic [31:0] data;
        logic [31:0] value;
        bit okay;
        data = next_window();
        plain_transfer(1'b1, REG_WINDOW, data, value, okay);
        if (!okay) fail_case(CLASS_NO_ANSWER, where, "plain write of WINDOW after the reset did not end with OKAY");
        plain_transfer(1'b0, REG_WINDOW, 32'd0, value, okay);
        if (!okay) begin
            fail_case(CLASS_NO_ANSWER, where, "plain read of WINDOW after the reset did not end with OKAY");
        end else if (value !== data) begin
            fail_case(CLASS_WRONG_VALUE, where, $sformatf("WINDOW read %h after the reset and a write of %h", value,
                                                          data));
        end
        window_value = data;
    endtask

    // Run one access with a reset falling start ps after its data phase begins
    task automatic run_reset_case(input int kind, input longint start, input real offset);
        string where;
        logic [15:0] address;
        logic [31:0] data;
        logic [31:0] gain;
        logic [31:0] read_data;
        logic [31:0] first_data;
        logic [31:0] value;
        realtime planned;
        realtime data_start;
        realtime low;
        int response;
        int cycles;
        int first_response;
        int first_cycles;
        bit error_form;
        bit okay;
        bit ready;

        cases++;
        where = $sformatf("%s, %s at %0d ps, data phase %.1f ps after clk_sample", kind_name(kind), pin_name(),
                          start, offset);
        data = 32'd0;
        gain = 32'd0;
        low = 0.0;

        // Set up the access
        if (kind == KIND_WRITE) begin
            address = REG_WINDOW;
            data = next_window();
        end else begin
            address = MAP_BASE + 16'(8 * (cases % 1024));
        end

        // Read WINDOW, so that the last answer of the sample side is not 0
        if (meets == MEETS_SAMPLE_RESET) begin
            plain_transfer(1'b0, REG_WINDOW, 32'd0, value, okay);
            if (!okay || value !== window_value || value === 32'd0) begin
                fail_case(CLASS_SETUP, where, $sformatf("WINDOW read %h before the case, expected %h, not 0", value,
                                                        window_value));
            end
        end

        // Give LP_GAIN a fresh value for the read after hresetn
        if (meets == MEETS_FABRIC_RESET) begin
            value_number++;
            gain = {16'd0, 16'(16'h4000 + value_number)};
            plain_transfer(1'b1, REG_LP_GAIN, gain, read_data, okay);
            if (!okay) fail_case(CLASS_SETUP, where, "write of LP_GAIN before the case failed");
        end

        // Run the access and the reset together
        // hresetn falls half a ps late, so that it never meets an hclk edge.
        align_data_phase(offset, planned);
        fork
            bus_transfer(kind == KIND_WRITE, address, data, response, read_data, cycles, data_start, error_form);
            if (meets == MEETS_SAMPLE_RESET) begin
                pulse_sample_reset(planned + start);
            end else begin
                pulse_fabric_reset(planned + start + 0.5, REG_LP_GAIN, low, first_response, first_data,
                                   first_cycles);
            end
        join
        if (data_start < planned - 1.0 || data_start > planned + 1.0) begin
            fail_case(CLASS_SETUP, where, $sformatf("data phase began at %.1f ps, planned %.1f ps", data_start,
                                                    planned));
        end
        if (meets == MEETS_FABRIC_RESET && low < fabric_reset_low) begin
            fail_case(CLASS_SETUP, where, $sformatf("hresetn low for %.1f ps, %.1f ps planned", low,
                                                    fabric_reset_low));
        end

        // Judge the response
        case (response)
            RESPONSE_OKAY: okays++;
            RESPONSE_ERROR: error_responses++;
            RESPONSE_ABANDONED: abandons++;
            default: hangs++;
        endcase
        if (response != RESPONSE_ABANDONED && cycles > longest) longest = cycles;
        if (response == RESPONSE_HUNG) begin
            fail_case(CLASS_HANG, where, $sformatf("hreadyout still low after %0d hclk cycles", cycles));
            recover_fabric();
        end else if (response != RESPONSE_ABANDONED && cycles > ACCESS_LIMIT) begin
            fail_case(CLASS_LATE, where, $sformatf("%s after %0d hclk cycles", response_name(response), cycles));
        end
        if (response == RESPONSE_ERROR && !error_form) begin
            fail_case(CLASS_ERROR_FORM, where, "ERROR without a first cycle of hresp high and hreadyout low");
        end

        // Judge a map read by its data, 0 since the first BIST
        if (response == RESPONSE_OKAY && kind == KIND_MAP && read_data !== 32'd0) begin
            fail_case(CLASS_WRONG_READ, where, $sformatf("OKAY with %h, expected 0", read_data));
        end

        // Read WINDOW once the sample side is back, cleared by the reset
        // This is the first sample-side access after the reset, and the last answer before the case was
        // not 0, so an answer left over from a write shows here as a wrong value.
        if (meets == MEETS_SAMPLE_RESET) begin
            wait_sample_ready(ready);
            if (!ready) fail_case(CLASS_NOT_READY, where, "STATUS never read sample_ready alone after the reset");
            plain_transfer(1'b0, REG_WINDOW, 32'd0, value, okay);
            if (!okay) begin
                fail_case(CLASS_NO_ANSWER, where, "first read of WINDOW after the reset did not end with OKAY");
            end else if (value !== 32'd0) begin
                fail_case(CLASS_WRONG_VALUE, where,
                          $sformatf("%s, then WINDOW read %h, reset value 0, old %h%s", response_name(response),
                                    value, window_value, kind == KIND_WRITE ? $sformatf(", written %h", data) : ""));
            end
            window_value = 32'd0;
        end

        // Judge the read taken in the first cycle after hresetn
        if (meets == MEETS_FABRIC_RESET) begin
            if (first_cycles > longest_first) longest_first = first_cycles;
            if (first_response == RESPONSE_HUNG) begin
                fail_case(CLASS_NO_ANSWER, where, $sformatf("read of LP_GAIN after hresetn hung for %0d hclk cycles",
                                                            first_cycles));
                recover_fabric();
            end else if (first_response != RESPONSE_OKAY || first_cycles > ACCESS_LIMIT) begin
                fail_case(CLASS_NO_ANSWER, where, $sformatf("read of LP_GAIN after hresetn: %s after %0d hclk cycles",
                                                            response_name(first_response), first_cycles));
            end else if (first_data !== gain) begin
                fail_case(CLASS_WRONG_VALUE, where, $sformatf("read of LP_GAIN after hresetn gave %h, expected %h",
                                                              first_data, gain));
            end
        end

        // Write WINDOW and read it back
        check_window(where);
    endtask

    // Hold both resets past both terms of each rule
    task automatic reset_block();
        logic [31:0] value;
        bit okay;
        #(40 * sample_period);
        @(posedge clk_sample);
        #(DRIVE_SKEW);
        rst_sample_n = 1'b1;
        @(posedge hclk);
        #(DRIVE_SKEW);
        hresetn = 1'b1;
        repeat (20) @(posedge hclk);
        plain_transfer(1'b0, REG_STATUS, 32'd0, value, okay);
        if (!okay || value !== 32'h1) fail_setup($sformatf("STATUS read %h after reset, expected 1", value));
    endtask

    // Run one whole BIST, which leaves every SRAM word 0
    // March C- ends with a pass that reads 0 from every word, so a fault-free run leaves the record
    // map all 0, and the short BIST pulses below only reach its first pass, which writes 0.
    task automatic full_bist();
        int cycles;
        bit ready;
        @(posedge clk_sample);
        #(DRIVE_SKEW);
        mbist_en = 1'b1;
        cycles = 0;
        while (mbist_done !== 1'b1 && cycles < BIST_LIMIT) begin
            @(posedge clk_sample);
            cycles++;
        end
        if (mbist_done !== 1'b1) fail_setup($sformatf("mbist_done low %0d cycles after mbist_en", cycles));
        if (mbist_fail !== 1'b0) fail_setup($sformatf("mbist_fail %b after the first BIST", mbist_fail));
        $display("bist_access: first BIST done after %0d clk_sample cycles", cycles);
        #(DRIVE_SKEW);
        mbist_en = 1'b0;
        #(8 * sample_period);
        wait_sample_ready(ready);
        if (!ready) fail_setup("STATUS never read sample_ready alone after the first BIST");
    endtask

    // Check the values that the cases start from, and time one access of each kind
    task automatic check_start();
        logic [31:0] value;
        int response;
        int cycles[3];
        realtime data_start;
        bit error_form;
        bit okay;

        // Write and read WINDOW
        window_value = next_window();
        bus_transfer(1'b1, REG_WINDOW, window_value, response, value, cycles[KIND_WRITE], data_start, error_form);
        if (response != RESPONSE_OKAY) fail_setup("first write of WINDOW failed");
        if (response == RESPONSE_HUNG) recover_fabric();
        bus_transfer(1'b0, REG_WINDOW, 32'd0, response, value, cycles[KIND_REGISTER], data_start, error_form);
        if (response != RESPONSE_OKAY || value !== window_value) begin
            fail_setup($sformatf("WINDOW read %h, expected %h", value, window_value));
        end
        if (response == RESPONSE_HUNG) recover_fabric();

        // Read entries across the map
        for (int entry = 0; entry < 1024; entry += 341) begin
            bus_transfer(1'b0, MAP_BASE + 16'(8 * entry), 32'd0, response, value, cycles[KIND_MAP], data_start,
                         error_form);
            if (response != RESPONSE_OKAY || value !== 32'd0) begin
                fail_setup($sformatf("entry %0d read %h after BIST, expected 0", entry, value));
            end
            if (response == RESPONSE_HUNG) recover_fabric();
        end
        $display("bist_access: alone, a WINDOW write takes %0d hclk cycles, a read %0d and a map read %0d",
                 cycles[KIND_WRITE], cycles[KIND_REGISTER], cycles[KIND_MAP]);
    endtask

    // Stop a hung run
    // A case takes under 1 us even when its access hangs and the fabric is reset.
    initial begin
        #1;
        #(planned_cases * 3.0e6 + 5.0e7);
        $display("BIST_ACCESS FAIL: watchdog expired after %0d cases, %0d errors", cases, errors);
        $fatal(1, "bist_access: watchdog expired");
    end

    initial begin
        int group_errors;
        int group_okays;
        int group_error_responses;
        int group_hangs;
        int group_abandons;
        int group_cases;
        real offset;
        string group;
        string counts;
        string ends;

        // Read the run settings
        void'($value$plusargs("period_ps=%d", sample_period));
        void'($value$plusargs("kinds=%s", kinds_text));
        void'($value$plusargs("lengths=%s", lengths_text));
        void'($value$plusargs("start_first_ps=%d", start_first));
        void'($value$plusargs("start_last_ps=%d", start_last));
        void'($value$plusargs("start_step_ps=%d", start_step));
        void'($value$plusargs("phases=%d", phases));
        void'($value$plusargs("phase_first_ps=%f", phase_first));
        void'($value$plusargs("hang_cycles=%d", hang_cycles));
        void'($value$plusargs("reset=%s", reset_text));
        parse_kinds(kinds_text, kinds);
        parse_numbers(lengths_text, lengths);
        for (int number = 0; number < CLASSES; number++) begin
            class_counts[number] = 0;
            class_cases[number] = "";
            case_classes[number] = 1'b0;
        end

        // Check them
        if (kinds.size() == 0) fail("no access kind to run");
        if (lengths.size() == 0) fail("no pulse length to run");
        foreach (lengths[i]) if (lengths[i] < 1) fail($sformatf("pulse length %0d, 1 or more expected", lengths[i]));
        if (start_step < 1 || start_last < start_first) fail("no pulse start to run");
        if (phases < 1) fail("no clk_sample phase to run");
        if (hang_cycles <= ACCESS_LIMIT) fail($sformatf("hang_cycles %0d, over %0d expected", hang_cycles,
                                                         ACCESS_LIMIT));
        if (reset_text == "sample") meets = MEETS_SAMPLE_RESET;
        else if (reset_text == "fabric") meets = MEETS_FABRIC_RESET;
        else if (reset_text != "") fail($sformatf("unknown reset %s, sample or fabric expected", reset_text));
        if (meets != MEETS_BIST) begin
            foreach (kinds[k]) if (kinds[k] == KIND_REGISTER) fail("the reset runs take write and map accesses alone");
        end

        // Work out the minimum reset lengths
        // Each covers 24 clk_sample and 8 hclk cycles. rst_sample_n is held for whole clk_sample cycles,
        // 26 at 625 ps, and hresetn rises just after an hclk edge, 9 cycles after its fall at 714 ps.
        sample_reset_cycles = RESET_SAMPLE_CYCLES;
        while (sample_reset_cycles * sample_period < RESET_HCLK_CYCLES * HCLK_PERIOD) sample_reset_cycles++;
        fabric_reset_low = RESET_SAMPLE_CYCLES * sample_period;
        if (fabric_reset_low < RESET_HCLK_CYCLES * HCLK_PERIOD) fabric_reset_low = RESET_HCLK_CYCLES * HCLK_PERIOD;

        // Run one pass per placement against a reset
        if (meets != MEETS_BIST) begin
            lengths.delete();
            lengths.push_back(meets == MEETS_SAMPLE_RESET ? sample_reset_cycles : RESET_HCLK_CYCLES);
        end

        // Count the cases
        if (start_step >= 1 && start_last >= start_first) begin
            planned_cases = kinds.size() * lengths.size() * phases * int'((start_last - start_first) / start_step + 1);
        end
        if (errors > 0) begin
            $display("BIST_ACCESS FAIL: 0 cases, %0d errors in the run settings", errors);
            $fatal(1, "bist_access: bad run settings");
        end
        case (meets)
            MEETS_SAMPLE_RESET: begin
                $display("bist_access: clk_sample %0d ps, hclk %0d ps, kinds %s, rst_sample_n low %0d cycles (%0d ps)",
                         sample_period, HCLK_PERIOD, kinds_text, sample_reset_cycles,
                         sample_reset_cycles * sample_period);
            end
            MEETS_FABRIC_RESET: begin
                $display("bist_access: clk_sample %0d ps, hclk %0d ps, kinds %s, hresetn low %.0f ps to an hclk edge",
                         sample_period, HCLK_PERIOD, kinds_text, fabric_reset_low);
            end
            default: begin
                $display("bist_access: clk_sample %0d ps, hclk %0d ps, kinds %s, pulses of %s clk_sample cycles",
                         sample_period, HCLK_PERIOD, kinds_text, lengths_text);
            end
        endcase
        $display("bist_access: %s %0d to %0d ps after the data phase begins in steps of %0d ps", pin_name(),
                 start_first, start_last, start_step);
        $display("bist_access: %0d data-phase placements from %.1f ps after a clk_sample edge, %0d cases", phases,
                 phase_first, planned_cases);

        reset_block();
        full_bist();
        check_start();

        // Sweep kind, length, placement and start
        foreach (kinds[k]) begin
            foreach (lengths[l]) begin
                for (int phase = 0; phase < phases; phase++) begin
                    offset = phase_first + real'((phase * sample_period) / phases);
                    while (offset >= sample_period) offset -= sample_period;
                    group_errors = errors;
                    group_okays = okays;
                    group_error_responses = error_responses;
                    group_hangs = hangs;
                    group_abandons = abandons;
                    group_cases = cases;
                    for (int number = 0; number < CLASSES; number++) begin
                        range_open[number] = 1'b0;
                        group_ranges[number] = "";
                    end
                    for (longint start = start_first; start <= start_last; start += start_step) begin
                        if (meets == MEETS_BIST) run_case(kinds[k], start, lengths[l], offset);
                        else run_reset_case(kinds[k], start, offset);
                        note_case(start);
                    end
                    group = $sformatf("%s, %s, data phase %.1f ps after clk_sample", kind_name(kinds[k]),
                                      length_name(lengths[l]), offset);
                    ends = $sformatf("%0d OKAY, %0d ERROR, %0d hung", okays - group_okays,
                                     error_responses - group_error_responses, hangs - group_hangs);
                    if (meets == MEETS_FABRIC_RESET) begin
                        ends = {ends, $sformatf(", %0d abandoned", abandons - group_abandons)};
                    end
                    $display("bist_access: %s: %0d cases, %s, %0d failures, at %.2f us", group, cases - group_cases,
                             ends, errors - group_errors, $realtime / 1.0e6);

                    // Show the failing starts of each class
                    for (int number = 0; number < CLASSES; number++) begin
                        close_range(number);
                        if (group_ranges[number] != "") begin
                            $display("bist_access:   %s at starts (ps)%s", class_name(number), group_ranges[number]);
                            class_cases[number] = {class_cases[number], "\n  ", group, ":", group_ranges[number]};
                        end
                    end
                end
            end
        end

        // Report each class
        counts = "";
        for (int number = 0; number < CLASSES; number++) begin
            counts = {counts, $sformatf(" %s %0d", class_name(number), class_counts[number])};
        end
        ends = $sformatf("%0d OKAY, %0d ERROR, %0d hung", okays, error_responses, hangs);
        if (meets == MEETS_FABRIC_RESET) ends = {ends, $sformatf(", %0d abandoned", abandons)};
        $display("bist_access: clk_sample %0d ps: %0d cases, %s, %.1f us run", sample_period, cases, ends,
                 $realtime / 1.0e6);
        case (meets)
            MEETS_SAMPLE_RESET: $display("bist_access: longest access across the reset %0d hclk cycles", longest);
            MEETS_FABRIC_RESET: begin
                $display("bist_access: longest access ended before hresetn %0d hclk cycles, first read after it %0d",
                         longest, longest_first);
            end
            default: ;
        endcase
        $display("bist_access: failures by class:%s", counts);
        for (int number = 0; number < CLASSES; number++) begin
            if (class_counts[number] > 0) begin
                $display("bist_access: %s in %0d cases, by kind, length, placement and %s start:%s",
                         class_name(number), class_counts[number], pin_name(), class_cases[number]);
            end
        end
        if (cases != planned_cases) fail_setup($sformatf("%0d of %0d cases run", cases, planned_cases));

        if (errors == 0) begin
            $display("BIST_ACCESS PASS: %0d cases, 0 failures", cases);
        end else begin
            $display("BIST_ACCESS FAIL: %0d cases, %0d failures,%s", cases, errors, counts);
            $fatal(1, "bist_access: failed");
        end
        $finish;
    end

endmodule
