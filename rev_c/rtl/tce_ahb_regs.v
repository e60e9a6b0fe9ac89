// AHB-Lite slave and register file
module tce_ahb_regs (
    input             hclk,
    input             hresetn,
    input             hrst,
    input             hrst_early,
    input             hsel,
    input      [15:0] haddr,
    input      [1:0]  htrans,
    input             hwrite,
    input      [2:0]  hsize,
    input      [31:0] hwdata,
    input             hready,
    output reg        hreadyout,
    output reg        hresp,
    output reg [31:0] hrdata,
    output reg        irq,

    input             clk,
    input             rst,
    input             func_rst,
    input             sample_ready,
    input             bist_active,
    output reg        cfg_capture,
    output reg [5:0]  cfg_offset,
    output reg [3:0]  cfg_zone,
    output reg [12:0] cfg_start,
    output reg [15:0] cfg_seed,
    output     [15:0] cfg_taps,
    output reg [1:0]  cfg_ted_shift,
    output reg        cfg_ted_mute,
    output reg [3:0]  cfg_fit_zone,
    output reg [11:0] cfg_lp_base,
    output reg [15:0] cfg_lp_gain,
    output reg [11:0] cfg_wc_base,
    output reg [15:0] cfg_wc_gain,
    output reg        scan_start,
    output reg        fit_start,
    input             locked,
    input             capturing,
    input             array_busy,
    input             peak_busy,
    input             fit_busy,
    input             fit_failed,
    input      [15:0] fit_slope,
    input      [15:0] fit_curve,
    input      [6:0]  fit_count,
    input      [11:0] tgt_laser_power,
    input      [11:0] tgt_write_current,
    input             written,
    input             sync_error,
    input             no_half,
    input             fit_done,
    input             fit_error,
    input             lock_lost,
    output reg        map_req,
    output     [9:0]  map_index,
    input             map_grant,
    input      [63:0] map_data,
    output     [4:0]  valid_sel,
    input      [31:0] valid_word
);

    // Flag the sample side ready
    // Each ready flag falls on the first edge of its domain's reset and every event toggle moves two
    // edges later, so a receiver never sees an event toggle move before it sees the reset.
    reg  sample_up;
    always @(posedge clk) begin
        if (rst) begin
            sample_up <= 1'b0;
        end else begin
            sample_up <= sample_ready;
        end
    end

    // Flag the fabric side ready
    reg  fabric_up;
    always @(posedge hclk) begin
        if (hrst) begin
            fabric_up <= 1'b0;
        end else begin
            fabric_up <= ~hrst_early;
        end
    end

    wire ready_sync;
    wire bist_sync;
    wire fabric_up_sync;
    tce_sync u_sync_sample_ready (.clk(hclk), .d(sample_up), .q(ready_sync));
    tce_sync u_sync_bist_active (.clk(hclk), .d(bist_active), .q(bist_sync));
    tce_sync u_sync_fabric_ready (.clk(clk), .d(fabric_up), .q(fabric_up_sync));

    // Send the answers and events
    reg        ack_toggle;
    reg  [4:0] event_toggle;
    reg        refuse_toggle;
    wire [6:0] to_fabric = {refuse_toggle, event_toggle, ack_toggle};
    wire [6:0] to_fabric_sync;
    tce_sync u_sync_ack (.clk(hclk), .d(to_fabric[0]), .q(to_fabric_sync[0]));
    tce_sync u_sync_record_done (.clk(hclk), .d(to_fabric[1]), .q(to_fabric_sync[1]));
    tce_sync u_sync_record_dropped (.clk(hclk), .d(to_fabric[2]), .q(to_fabric_sync[2]));
    tce_sync u_sync_fit_done (.clk(hclk), .d(to_fabric[3]), .q(to_fabric_sync[3]));
    tce_sync u_sync_fit_error (.clk(hclk), .d(to_fabric[4]), .q(to_fabric_sync[4]));
    tce_sync u_sync_lock_lost (.clk(hclk), .d(to_fabric[5]), .q(to_fabric_sync[5]));
    tce_sync u_sync_refuse (.clk(hclk), .d(to_fabric[6]), .q(to_fabric_sync[6]));

    // Hold read data for the fabric
    reg [31:0] sample_value;

    // Receive the request toggle
    reg        request_toggle;
    wire       request_sync;
    tce_sync u_sync_request (.clk(clk), .d(request_toggle), .q(request_sync));

    // Follow every incoming toggle
    // A toggle moved by a reset is copied here while the receiver is disarmed, so it raises nothing.
    reg  [6:0] to_fabric_seen;
    always @(posedge hclk) begin
        to_fabric_seen <= to_fabric_sync;
    end

    wire       fabric_armed = ~hrst & ready_sync;
    wire       ack_arrived = to_fabric_sync[0] ^ to_fabric_seen[0];
    wire       refuse_arrived = to_fabric_sync[6] ^ to_fabric_seen[6];
    wire [4:0] event_arrived = (to_fabric_sync[5:1] ^ to_fabric_seen[5:1]) & {5{fabric_armed}};

    localparam [1:0] BUS_READY = 2'd0;
    localparam [1:0] BUS_DECODE = 2'd1;
    localparam [1:0] BUS_WAIT = 2'd2;
    localparam [1:0] BUS_ERROR = 2'd3;

    reg  [1:0]  bus_state;
    reg  [15:0] bus_addr;
    reg         bus_write;
    reg         bus_size_ok;

    // Decode the address
    wire        aligned = (bus_addr[1:0] == 2'b00);
    wire        fabric_hit = (bus_addr[15:4] == 12'd0);
    wire        fabric_read_only = ~bus_addr[3];
    wire        word_low = (bus_addr[15:8] == 8'd0);
    wire        ctrl_hit = word_low & (bus_addr[7:2] == 6'h10);
    wire        config_hit = word_low & (bus_addr[7:2] >= 6'h11) & (bus_addr[7:2] <= 6'h1b);
    wire        status_hit = word_low & (bus_addr[7:2] >= 6'h1c) & (bus_addr[7:2] <= 6'h24);
    wire        valid_hit = (bus_addr[15:7] == 9'b0000_0001_0);
    wire        map_hit = (bus_addr[15:13] == 3'b001);
    wire        sample_hit = ctrl_hit | config_hit | status_hit | valid_hit | map_hit;
    wire        sample_read_only = status_hit | valid_hit | map_hit;
    wire        read_only = fabric_hit ? fabric_read_only : sample_read_only;
    wire        bus_bad = ~bus_size_ok | ~aligned | ~(fabric_hit | sample_hit) | (bus_write & read_only);

    reg  [4:0]  irq_status;
    reg  [4:0]  irq_enable;

    // Take the version field from its tie cells
    wire [7:0]  version;

    tce_version #(.VALUE(8'h04)) u_version (.version(version));

    // Read a fabric register
    reg  [31:0] fabric_value;
    always @(*) begin
        case (bus_addr[3:2])
            2'd0: fabric_value = {24'h54_4345, version};
            2'd1: fabric_value = {30'd0, bist_sync, ready_sync};
            2'd2: fabric_value = {27'd0, irq_status};
            default: fabric_value = {27'd0, irq_enable};
        endcase
    end

    wire        decode_now = (bus_state == BUS_DECODE) & fabric_up & ~bus_bad;
    wire        fabric_write = decode_now & fabric_hit & bus_write;
    wire        launch = decode_now & ~fabric_hit & ready_sync;

    // Run the transfer, reset straight from the pin
    // The pin is released on an hclk edge, so a transfer in the first cycle after it is taken here.
    // It waits in BUS_DECODE until fabric_up has risen, one cycle before any request toggle can
    // move, so that the sample side has stopped absorbing requests when the first one arrives.
    // A launched request waits for its own answer alone. The ready flag is not read in BUS_WAIT,
    // because a hold of one sample cycle can pass between two hclk edges unseen.
    always @(posedge hclk) begin
        if (!hresetn) begin
            bus_state <= BUS_READY;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
        end else begin
            case (bus_state)
                BUS_READY: begin
                    hresp <= 1'b0;
                    if (hsel && htrans[1] && hready) begin
                        bus_state <= BUS_DECODE;
                        hreadyout <= 1'b0;
                    end else begin
                        hreadyout <= 1'b1;
                    end
                end
                BUS_DECODE: begin
                    if (fabric_up) begin
                        if (bus_bad || (!fabric_hit && !ready_sync)) begin
                            bus_state <= BUS_ERROR;
                            hresp <= 1'b1;
                        end else if (fabric_hit) begin
                            bus_state <= BUS_READY;
                            hreadyout <= 1'b1;
                        end else begin
                            bus_state <= BUS_WAIT;
                        end
                    end
                end
                BUS_WAIT: begin
                    if (ack_arrived) begin
                        bus_state <= BUS_READY;
                        hreadyout <= 1'b1;
                    end else if (refuse_arrived) begin
                        bus_state <= BUS_ERROR;
                        hresp <= 1'b1;
                    end
                end
                default: begin
                    bus_state <= BUS_READY;
                    hreadyout <= 1'b1;
                end
            endcase
        end
    end

    // Capture the address phase
    always @(posedge hclk) begin
        if (bus_state == BUS_READY && hsel && htrans[1] && hready) begin
            bus_addr <= haddr;
            bus_write <= hwrite;
            bus_size_ok <= (hsize == 3'b010);
        end
    end

    // Return read data
    always @(posedge hclk) begin
        if (hrst) begin
            hrdata <= 32'd0;
        end else if (decode_now && fabric_hit) begin
            hrdata <= fabric_value;
        end else if (bus_state == BUS_WAIT && ack_arrived) begin
            hrdata <= sample_value;
        end
    end

    // Hold the request for the sample side
    reg  [11:0] request_word;
    reg         request_write;
    reg  [15:0] request_data;
    always @(posedge hclk) begin
        if (hrst) begin
            request_toggle <= 1'b0;
        end else if (launch) begin
            request_toggle <= ~request_toggle;
        end
        if (launch) begin
            request_word <= bus_addr[13:2];
            request_write <= bus_write;
            request_data <= hwdata[15:0];
        end
    end

    // Set and clear interrupt status
    wire [4:0] irq_clear = (fabric_write && bus_addr[3:2] == 2'd2) ? hwdata[4:0] : 5'd0;
    always @(posedge hclk) begin
        if (hrst) begin
            irq_status <= 5'd0;
            irq_enable <= 5'd0;
            irq <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | event_arrived;
            if (fabric_write && bus_addr[3:2] == 2'd3) begin
                irq_enable <= hwdata[4:0];
            end
            irq <= |(irq_status & irq_enable);
        end
    end

    localparam [2:0] CMD_IDLE = 3'd0;
    localparam [2:0] CMD_EXECUTE = 3'd1;
    localparam [2:0] CMD_MAP = 3'd2;
    localparam [2:0] CMD_MAP_READ = 3'd3;
    localparam [2:0] CMD_MAP_DATA = 3'd4;

    reg  [2:0]  cmd_state;
    reg         request_seen;
    reg  [11:0] cmd_word;
    reg         cmd_write;
    reg  [15:0] cmd_data;
    reg  [31:0] entry_high;
    reg  [15:0] records;
    reg  [15:0] sync_errors;
    reg  [15:0] no_half_drops;
    reg         count_clear;
    reg  [7:0]  scan_id;
    reg  [12:0] taps_field;

    // Drop requests while either side is down
    // BIST counts as down here, because the record store is held in reset and would never grant.
    // While the fabric is down nobody waits, so requests are absorbed silently. While only the
    // function is held, every request that arrives or is under way gets a refusal.
    wire        cmd_drop = ~fabric_up_sync;
    wire        cmd_abort = func_rst | cmd_drop;
    wire        cmd_pending = (cmd_state != CMD_IDLE) | (request_sync != request_seen);
    wire        refuse = func_rst & ~cmd_drop & cmd_pending;

    // Decode the held address
    wire        cmd_map = cmd_word[11];
    wire        cmd_valid = ~cmd_word[11] & cmd_word[6];
    wire        cmd_register = ~cmd_word[11] & ~cmd_word[6];
    wire        executing = (cmd_state == CMD_EXECUTE) & ~cmd_abort;
    wire        apply = executing & cmd_write;
    wire        answer_read = executing & ~cmd_write & ~(cmd_map & ~cmd_word[0]);
    wire        answer_map = (cmd_state == CMD_MAP_DATA) & ~cmd_abort;

    assign map_index = cmd_word[10:1];
    assign valid_sel = cmd_word[4:0];
    assign cfg_taps = {taps_field, 3'b000};

    // Read a sample register
    reg  [31:0] register_value;
    always @(*) begin
        case (cmd_word[5:0])
            6'h11: register_value = {31'd0, cfg_capture};
            6'h12: register_value = {20'd0, cfg_zone, 2'd0, cfg_offset};
            6'h13: register_value = {19'd0, cfg_start};
            6'h14: register_value = {16'd0, cfg_seed};
            6'h15: register_value = {16'd0, cfg_taps};
            6'h16: register_value = {29'd0, cfg_ted_mute, cfg_ted_shift};
            6'h17: register_value = {28'd0, cfg_fit_zone};
            6'h18: register_value = {20'd0, cfg_lp_base};
            6'h19: register_value = {16'd0, cfg_lp_gain};
            6'h1a: register_value = {20'd0, cfg_wc_base};
            6'h1b: register_value = {16'd0, cfg_wc_gain};
            6'h1c: register_value = {26'd0, fit_failed, fit_busy, peak_busy, array_busy, capturing, locked};
            6'h1d: register_value = {16'd0, records};
            6'h1e: register_value = {16'd0, sync_errors};
            6'h1f: register_value = {16'd0, no_half_drops};
            6'h20: register_value = {24'd0, scan_id};
            6'h21: register_value = {16'd0, fit_slope};
            6'h22: register_value = {16'd0, fit_curve};
            6'h23: register_value = {25'd0, fit_count};
            6'h24: register_value = {4'd0, tgt_write_current, 4'd0, tgt_laser_power};
            default: register_value = 32'd0;
        endcase
    end

    // Sequence the command
    always @(posedge clk) begin
        if (cmd_abort) begin
            cmd_state <= CMD_IDLE;
            request_seen <= request_sync;
            map_req <= 1'b0;
        end else begin
            case (cmd_state)
                CMD_IDLE: begin
                    if (request_sync != request_seen) begin
                        request_seen <= request_sync;
                        cmd_state <= CMD_EXECUTE;
                    end
                end
                CMD_EXECUTE: begin
                    if (!cmd_write && cmd_map && !cmd_word[0]) begin
                        map_req <= 1'b1;
                        cmd_state <= CMD_MAP;
                    end else begin
                        cmd_state <= CMD_IDLE;
                    end
                end
                CMD_MAP: begin
                    if (map_grant) begin
                        map_req <= 1'b0;
                        cmd_state <= CMD_MAP_READ;
                    end
                end
                CMD_MAP_READ: begin
                    cmd_state <= CMD_MAP_DATA;
                end
                default: begin
                    cmd_state <= CMD_IDLE;
                end
            endcase
        end
    end

    // Take the held request
    always @(posedge clk) begin
        if (cmd_state == CMD_IDLE && request_sync != request_seen) begin
            cmd_word <= request_word;
            cmd_write <= request_write;
            cmd_data <= request_data;
        end
    end

    // Answer a read and toggle the acknowledge or the refusal
    // Both toggles keep their values through a sample reset, so that no answer moves without a
    // request. They are cleared while the fabric is down, where nobody waits for them.
    always @(posedge clk) begin
        if (answer_read) begin
            if (cmd_map) begin
                sample_value <= entry_high;
            end else if (cmd_valid) begin
                sample_value <= valid_word;
            end else begin
                sample_value <= register_value;
            end
        end else if (answer_map) begin
            sample_value <= map_data[31:0];
        end
        if (cmd_drop) begin
            ack_toggle <= 1'b0;
            refuse_toggle <= 1'b0;
        end else begin
            if (apply || answer_read || answer_map) begin
                ack_toggle <= ~ack_toggle;
            end
            if (refuse) begin
                refuse_toggle <= ~refuse_toggle;
            end
        end
    end

    // Latch the entry's high word
    // The low word goes straight to the fabric when it is fetched, so only bits 63:32 are kept.
    always @(posedge clk) begin
        if (func_rst) begin
            entry_high <= 32'd0;
        end else if (answer_map) begin
            entry_high <= map_data[63:32];
        end
    end

    // Write the configuration
    wire write_register = apply & cmd_register;
    always @(posedge clk) begin
        if (rst) begin
            cfg_capture <= 1'b0;
            cfg_offset <= 6'd0;
            cfg_zone <= 4'd0;
            cfg_start <= 13'd0;
            cfg_seed <= 16'hffff;
            taps_field <= 13'h0c00;
            cfg_ted_shift <= 2'd0;
            cfg_ted_mute <= 1'b0;
            cfg_fit_zone <= 4'd0;
            cfg_lp_base <= 12'h800;
            cfg_lp_gain <= 16'd0;
            cfg_wc_base <= 12'h800;
            cfg_wc_gain <= 16'd0;
        end else if (write_register) begin
            case (cmd_word[5:0])
                6'h11: cfg_capture <= cmd_data[0];
                6'h12: begin
                    cfg_offset <= cmd_data[5:0];
                    cfg_zone <= cmd_data[11:8];
                end
                6'h13: cfg_start <= cmd_data[12:0];
                6'h14: cfg_seed <= cmd_data;
                6'h15: taps_field <= cmd_data[15:3];
                6'h16: begin
                    cfg_ted_shift <= cmd_data[1:0];
                    cfg_ted_mute <= cmd_data[2];
                end
                6'h17: cfg_fit_zone <= cmd_data[3:0];
                6'h18: cfg_lp_base <= cmd_data[11:0];
                6'h19: cfg_lp_gain <= cmd_data;
                6'h1a: cfg_wc_base <= cmd_data[11:0];
                6'h1b: cfg_wc_gain <= cmd_data;
                default: ;
            endcase
        end
    end

    // Pulse the commands
    // SCAN_ID moves on the same edge as the scan_start pulse, so an entry write in the pulse cycle
    // already meets the new number.
    wire write_ctrl = write_register & (cmd_word[5:0] == 6'h10);
    always @(posedge clk) begin
        count_clear <= write_ctrl & cmd_data[2];
        scan_start <= write_ctrl & cmd_data[0];
        fit_start <= write_ctrl & cmd_data[1];
        if (rst) begin
            scan_id <= 8'd0;
        end else if (write_ctrl && cmd_data[0]) begin
            scan_id <= scan_id + 8'd1;
        end
    end

    // Count events, saturating
    wire dropped = sync_error | no_half;
    always @(posedge clk) begin
        if (func_rst) begin
            records <= 16'd0;
            sync_errors <= 16'd0;
            no_half_drops <= 16'd0;
        end else begin
            if (count_clear) begin
                records <= {15'd0, written};
            end else if (written && records != 16'hffff) begin
                records <= records + 16'd1;
            end
            if (count_clear) begin
                sync_errors <= {15'd0, sync_error};
            end else if (sync_error && sync_errors != 16'hffff) begin
                sync_errors <= sync_errors + 16'd1;
            end
            if (count_clear) begin
                no_half_drops <= {15'd0, no_half};
            end else if (no_half && no_half_drops != 16'hffff) begin
                no_half_drops <= no_half_drops + 16'd1;
            end
        end
    end

    // Toggle on each event
    always @(posedge clk) begin
        if (rst) begin
            event_toggle <= 5'd0;
        end else begin
            event_toggle <= event_toggle ^ {lock_lost, fit_error, fit_done, dropped, written};
        end
    end

endmodule
