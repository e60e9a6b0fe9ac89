// Bayeux-TCE top-level testbench

`timescale 1ns/1ps

module bayeux_tce_tb;

  // Register offsets
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_IRQ_STATUS  = 16'h0008;
  localparam logic [15:0] REG_IRQ_ENABLE  = 16'h000C;
  localparam logic [15:0] REG_CTRL        = 16'h0040;
  localparam logic [15:0] REG_ENABLE      = 16'h0044;
  localparam logic [15:0] REG_SEED        = 16'h0050;
  localparam logic [15:0] REG_POLY        = 16'h0054;
  localparam logic [15:0] REG_PIPE_STATUS = 16'h0070;
  localparam logic [15:0] REG_RECORDS     = 16'h0074;

  // Bench limits
  localparam int TED_LATENCY      = 6;
  localparam int ACCESS_BOUND     = 32;
  localparam int ACCESS_ABORT     = 64;
  localparam int HCLK_RESET_MIN   = 8;
  localparam int SAMPLE_RESET_MIN = 24;
  localparam int RESET_SETTLE     = 8;
  localparam int FABRIC_SETTLE    = 4;
  localparam int BIST_BOUND       = 3000;
  localparam int VIRUS_WINDOW_MIN = 2048;
  localparam int FAIL_LIMIT       = 40;
  localparam real HCLK_PERIOD     = 2.0;
  localparam real START_TIME      = 1.0;

  // Pins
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
  logic  [1:0] htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic  [2:0] hsize = 3'd2;
  logic  [2:0] hburst = 3'd0;
  logic  [3:0] hprot = 4'b0011;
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

  bayeux_tce dut (
    .clk_sample        (clk_sample),
    .rst_sample_n      (rst_sample_n),
    .adc_data          (adc_data),
    .adc_valid         (adc_valid),
    .adc_sync          (adc_sync),
    .ted_valid         (ted_valid),
    .ted_error         (ted_error),
    .tgt_valid         (tgt_valid),
    .tgt_laser_power   (tgt_laser_power),
    .tgt_write_current (tgt_write_current),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hburst            (hburst),
    .hprot             (hprot),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .irq               (irq),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .mbist_en          (mbist_en),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail)
  );

  // Run settings
  string   test_name = "";
  string   case_dir = "";
  real     period_ns = 0.714;
  int      phase_ps = 0;
  realtime sample_high = 0.357;
  realtime sample_low = 0.357;
  realtime drive_skew = 0.05;

  // Case contents
  logic [35:0] stim [$];
  logic [15:0] ted_expect [$];
  int          op_cycle [$];
  string       op_code [$];
  longint      op_arg0 [$];
  longint      op_arg1 [$];
  longint      op_arg2 [$];
  longint      op_arg3 [$];
  longint      op_arg4 [$];
  longint      op_arg5 [$];
  int          op_argc [$];
  string       op_name [$];
  int          op_line [$];
  string       op_text [$];
  int          end_cycle = 0;
  string       words [$];
  logic [63:0] hex_values [$];

  // Run state
  int      cycle = -1;
  realtime cycle_edge = 0.0;
  bit      run_over = 1'b0;
  int      failures = 0;
  int      current_op = -1;
  int      late_ops = 0;
  int      bus_transfers = 0;
  int      bus_errors = 0;
  int      ted_compared = 0;
  int      ted_mismatches = 0;
  int      ted_skipped = 0;
  int      cut_okay = 0;
  int      cut_error = 0;
  realtime fabric_release_time = -1.0;

  // Reset tracking
  int sample_reset_edges = 0;
  bit sample_defined = 1'b0;
  int sample_since_release = 0;
  int fabric_reset_edges = 0;
  bit fabric_defined = 1'b0;
  bit fabric_fresh = 1'b1;
  int bist_high_edges = 0;
  int bist_low_edges = 0;
  bit bist_armed = 1'b0;

  // Bus monitor state
  bit in_data_phase = 1'b0;
  logic [31:0] hrdata_previous = 32'hx;
  logic        hreadyout_previous = 1'b1;
  bit error_first_seen = 1'b0;
  int data_phase_cycles = 0;
  bit bound_reported = 1'b0;
  logic [15:0] haddr_data = 16'd0;

  // Interrupt tracking
  bit       irq_previous = 1'b0;
  bit       irq_quiet = 1'b1;
  logic [3:0] irq_enable_shadow = 4'd0;
  int       irq_enable_settle = 0;
  realtime  irq_rise_time [$];

  // Target tracking
  bit        tgt_valid_previous = 1'b0;
  logic [11:0] lp_previous = 12'd0;
  logic [11:0] wc_previous = 12'd0;
  int        tgt_pulses = 0;
  logic [11:0] tgt_pulse_lp = 12'd0;
  logic [11:0] tgt_pulse_wc = 12'd0;

  // Figures
  realtime records_issue [$];
  realtime records_done [$];
  int      records_value [$];
  string   mark_names [$];
  realtime mark_times [$];
  realtime pipe_read_time [$];
  logic [31:0] pipe_read_value [$];

  // Lock tracker for the latency figure
  logic [15:0] seed_shadow = 16'hFFFF;
  logic [15:0] taps_shadow = 16'h6000;
  logic [15:0] pattern_seed = 16'h0000;
  logic [15:0] pattern_taps = 16'h0000;
  bit          pattern_ready = 1'b0;
  bit          pattern_bits [8192];
  bit          track_have_ref = 1'b0;
  bit          track_locked = 1'b0;
  int          track_count = 0;
  int          latency_from = -1;
  int          latency_cycles = -1;

  // Report a failure
  // A function, so that functions may report too; the run ends from its own process.
  bit stop_requested = 1'b0;
  function automatic void fail(string message);
    if (run_over) return;
    failures++;
    if (failures <= FAIL_LIMIT && cycle < 0)
      $display("BENCH FAIL: %s", message);
    else if (failures <= FAIL_LIMIT)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures == FAIL_LIMIT) begin
      $display("bench: stopping after %0d failures", FAIL_LIMIT);
      stop_requested = 1'b1;
    end
  endfunction

  function automatic string op_where(int index);
    return $sformatf("ops.txt line %0d '%s'", op_line[index], op_text[index]);
  endfunction

  // Split a line into words
  function automatic void split_words(string line);
    int  start;
    byte character;
    words.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      character = (i < line.len()) ? line.getc(i) : 8'h20;
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (start >= 0) words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  // Join the words of a line
  function automatic string joined_words();
    string text;
    text = "";
    foreach (words[i]) text = (i == 0) ? words[i] : {text, " ", words[i]};
    return text;
  endfunction

  // Parse a decimal or 0x-prefixed hex number
  function automatic bit parse_number(string word, output longint value);
    int     start;
    int     base;
    int     digit;
    byte    character;
    longint result;
    value = 0;
    base = 10;
    start = 0;
    if (word.len() > 2 && word.getc(0) == "0" && (word.getc(1) == "x" || word.getc(1) == "X")) begin
      base = 16;
      start = 2;
    end
    if (word.len() <= start || word.len() - start > 16) return 1'b0;
    result = 0;
    for (int i = start; i < word.len(); i++) begin
      character = word.getc(i);
      if (character >= "0" && character <= "9") digit = int'(character - "0");
      else if (base == 16 && character >= "a" && character <= "f") digit = int'(character - "a") + 10;
      else if (base == 16 && character >= "A" && character <= "F") digit = int'(character - "A") + 10;
      else return 1'b0;
      result = result * base + digit;
    end
    value = result;
    return 1'b1;
  endfunction

  // Parse a bare hex word of fixed width
  function automatic bit parse_hex_word(string word, int digits, output logic [63:0] value);
    longint parsed;
    value = 64'd0;
    if (word.len() != digits) return 1'b0;
    if (!parse_number({"0x", word}, parsed)) return 1'b0;
    value = parsed;
    return 1'b1;
  endfunction

  // Read a hex file into hex_values
  task automatic read_hex_file(string path, int digits, output bit ok);
    int    file;
    int    line_number;
    string line;
    logic [63:0] value;
    ok = 1'b0;
    hex_values.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      split_words(line);
      if (words.size() == 0) continue;
      if (words[0].len() >= 2 && words[0].substr(0, 1) == "//") continue;
      if (words.size() != 1 || !parse_hex_word(words[0], digits, value)) begin
        fail($sformatf("%s line %0d is not %0d hex digits: '%s'", path, line_number, digits, joined_words()));
        $fclose(file);
        return;
      end
      hex_values.push_back(value);
    end
    $fclose(file);
    if (hex_values.size() == 0) begin
      fail($sformatf("%s holds no data lines", path));
      return;
    end
    ok = 1'b1;
  endtask

  // Check the argument count of an op
  function automatic bit op_shape_ok(string code, int count);
    if (code == "W")     return count == 2;
    if (code == "R")     return count == 3;
    if (code == "WE")    return count == 3;
    if (code == "RE")    return count == 2;
    if (code == "RSTS")  return count == 1 || count == 2;
    if (code == "RSTH")  return count == 1;
    if (code == "RCUT")  return count == 3;
    if (code == "RSTB")  return count == 3;
    if (code == "SCUT")  return count == 6;
    if (code == "MBIST") return count == 1;
    if (code == "BIST")  return count == 2;
    if (code == "TGT")   return count == 2;
    if (code == "NOTGT") return count == 0;
    if (code == "IRQ")   return count == 1;
    if (code == "MARK")  return count == 1;
    if (code == "END")   return count == 0;
    return 1'b0;
  endfunction

  // Read ops.txt
  task automatic read_ops(string path, output bit ok);
    int     file;
    int     line_number;
    string  line;
    string  code;
    longint number;
    longint arguments [6];
    bit     seen_end;
    int     previous_cycle;
    ok = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    seen_end = 1'b0;
    previous_cycle = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      split_words(line);
      if (words.size() == 0) continue;
      if (words[0].getc(0) == "#") continue;

      // Reject anything after END
      if (seen_end) begin
        fail($sformatf("%s line %0d follows END", path, line_number));
        $fclose(file);
        return;
      end

      // Check cycle and op name
      if (words.size() < 2 || !parse_number(words[0], number) || number > 64'h7FFF_FFFF) begin
        fail($sformatf("%s line %0d cannot be parsed: '%s'", path, line_number, joined_words()));
        $fclose(file);
        return;
      end
      code = words[1];
      if (!op_shape_ok(code, words.size() - 2)) begin
        fail($sformatf("%s line %0d has an unknown op or wrong arguments: '%s'", path, line_number, joined_words()));
        $fclose(file);
        return;
      end
      if (int'(number) < previous_cycle) begin
        fail($sformatf("%s line %0d goes back in time", path, line_number));
        $fclose(file);
        return;
      end
      previous_cycle = int'(number);

      // Parse numeric arguments
      foreach (arguments[i]) arguments[i] = 0;
      if (code != "MARK") begin
        for (int i = 2; i < words.size(); i++) begin
          if (!parse_number(words[i], arguments[i - 2])) begin
            fail($sformatf("%s line %0d has a bad number '%s'", path, line_number, words[i]));
            $fclose(file);
            return;
          end
        end
      end

      op_cycle.push_back(int'(number));
      op_code.push_back(code);
      op_arg0.push_back(arguments[0]);
      op_arg1.push_back(arguments[1]);
      op_arg2.push_back(arguments[2]);
      op_arg3.push_back(arguments[3]);
      op_arg4.push_back(arguments[4]);
      op_arg5.push_back(arguments[5]);
      op_argc.push_back(words.size() - 2);
      op_name.push_back(code == "MARK" ? words[2] : "");
      op_line.push_back(line_number);
      op_text.push_back(joined_words());
      if (code == "END") begin
        seen_end = 1'b1;
        end_cycle = int'(number);
      end
    end
    $fclose(file);
    if (!seen_end) begin
      fail($sformatf("%s has no END op", path));
      return;
    end
    ok = 1'b1;
  endtask

  // Load the case folder
  task automatic load_case(output bit ok);
    bit file_ok;
    ok = 1'b0;
    read_hex_file({case_dir, "stim.hex"}, 9, file_ok);
    if (!file_ok) return;
    foreach (hex_values[i]) begin
      if (hex_values[i][35:34] != 2'b00) begin
        fail($sformatf("stim.hex data line %0d sets reserved bits", i + 1));
        return;
      end
      stim.push_back(hex_values[i][35:0]);
    end
    read_hex_file({case_dir, "ted.hex"}, 4, file_ok);
    if (!file_ok) return;
    foreach (hex_values[i]) begin
      if (hex_values[i][14:13] != 2'b00) begin
        fail($sformatf("ted.hex data line %0d sets reserved bits", i + 1));
        return;
      end
      ted_expect.push_back(hex_values[i][15:0]);
    end
    if (ted_expect.size() < stim.size()) begin
      fail($sformatf("ted.hex has %0d lines for %0d stim.hex lines", ted_expect.size(), stim.size()));
      return;
    end
    read_ops({case_dir, "ops.txt"}, file_ok);
    if (!file_ok) return;
    ok = 1'b1;
  endtask

  // Build the pattern table for a seed and taps
  function automatic void build_pattern(logic [15:0] seed, logic [15:0] taps);
    bit next_bit;
    for (int n = 0; n < 16; n++) pattern_bits[n] = seed[n];
    for (int n = 16; n < 8192; n++) begin
      next_bit = 1'b0;
      for (int i = 3; i <= 15; i++) next_bit = next_bit ^ (taps[i] & pattern_bits[n - 1 - i]);
      pattern_bits[n] = next_bit;
    end
    pattern_seed = seed;
    pattern_taps = taps;
    pattern_ready = 1'b1;
  endfunction

  // Step the lock tracker on one pin cycle of the stream
  function automatic void track_stream(logic [35:0] line, bit in_reset);
    bit valid;
    bit sync;
    bit transition;
    int index;
    valid = line[33];
    sync = line[32];
    if (in_reset) begin
      track_have_ref = 1'b0;
      track_locked = 1'b0;
      track_count = 0;
      return;
    end
    if (!valid) begin
      track_locked = 1'b0;
      track_have_ref = 1'b0;
    end else if (sync) begin
      track_locked = track_have_ref && track_count == 2047;
      track_have_ref = 1'b1;
      track_count = 0;
      if (!pattern_ready || pattern_seed != seed_shadow || pattern_taps != taps_shadow)
        build_pattern(seed_shadow, taps_shadow);
    end else if (track_have_ref && track_count == 2047) begin
      track_locked = 1'b0;
      track_have_ref = 1'b0;
    end else begin
      track_count++;
    end

    // Take the first locked cycle that holds a transition
    if (latency_from < 0 && track_locked && pattern_ready) begin
      transition = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        index = 4 * track_count + lane;
        if (pattern_bits[index] != pattern_bits[(index + 8191) % 8192]) transition = 1'b1;
      end
      if (transition) latency_from = cycle;
    end
  endfunction

  // Sample clock and the stream
  task automatic run_sample_clock();
    logic [35:0] line;
    #(START_TIME);
    forever begin
      cycle++;
      cycle_edge = $realtime;
      clk_sample = 1'b1;
      #(drive_skew);
      line = (cycle < stim.size()) ? stim[cycle] : 36'd0;
      adc_valid = line[33];
      adc_sync = line[32];
      adc_data = line[31:0];
      track_stream(line, !rst_sample_n || sample_since_release < RESET_SETTLE || mbist_en || bist_low_edges < RESET_SETTLE);
      if (cycle > 0 && cycle % 8192 == 0)
        $display("bench: cycle %0d, %0d transfers, %0d ted lines compared, %0d failures",
                 cycle, bus_transfers, ted_compared, failures);
      #(sample_high - drive_skew);
      clk_sample = 1'b0;
      #(sample_low);
    end
  endtask

  // Fabric clock
  task automatic run_fabric_clock();
    #(START_TIME + phase_ps / 1000.0);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  endtask

  // Count reset edges on each clock
  always @(posedge clk_sample) begin
    if (!rst_sample_n) begin
      sample_reset_edges++;
      sample_since_release = 0;
      if (sample_reset_edges >= RESET_SETTLE) sample_defined = 1'b1;
    end else begin
      sample_reset_edges = 0;
      if (sample_since_release < RESET_SETTLE) sample_since_release++;
    end
    if (mbist_en && rst_sample_n) begin
      bist_high_edges++;
      bist_low_edges = 0;
    end else begin
      bist_high_edges = 0;
      if (!mbist_en && bist_low_edges < RESET_SETTLE) bist_low_edges++;
      if (!mbist_en || !rst_sample_n) bist_armed = 1'b0;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      fabric_reset_edges++;
      if (fabric_reset_edges >= FABRIC_SETTLE) fabric_defined = 1'b1;
    end else begin
      fabric_reset_edges = 0;
    end
  end

  // Arm the BIST bound on a rise of mbist_en
  always @(posedge mbist_en) begin
    if (rst_sample_n && !test_mode) bist_armed = 1'b1;
  end

  // Sample-side output checks
  always @(negedge clk_sample) begin
    int index;
    logic [15:0] expected;
    if (!run_over && sample_defined) begin

      // Check for unknown outputs
      if ($isunknown({ted_valid, ted_error, tgt_valid, tgt_laser_power, tgt_write_current, mbist_done, mbist_fail}))
        fail("unknown value on a sample-side output");

      // Check the idle error value
      if (!ted_valid && ted_error != 12'd0)
        fail($sformatf("ted_error 0x%03h while ted_valid is low", ted_error));

      // Check the target pulse and hold
      if (tgt_valid && tgt_valid_previous)
        fail("tgt_valid high for two cycles");
      if (!tgt_valid && {tgt_laser_power, tgt_write_current} != {lp_previous, wc_previous}
          && {tgt_laser_power, tgt_write_current} != 24'd0)
        fail($sformatf("targets changed to 0x%03h 0x%03h without tgt_valid", tgt_laser_power, tgt_write_current));
      if (tgt_valid) begin
        tgt_pulses++;
        tgt_pulse_lp = tgt_laser_power;
        tgt_pulse_wc = tgt_write_current;
      end

      // Check the east port during reset and BIST
      if (sample_reset_edges >= RESET_SETTLE || bist_high_edges >= RESET_SETTLE) begin
        if (tgt_valid || ted_valid || {tgt_laser_power, tgt_write_current} != 24'd0) begin
          if (rst_sample_n) fail("east port not idle during BIST");
          else fail("east port not idle during the sample reset");
        end
      end

      // Check the BIST results
      if (bist_low_edges >= RESET_SETTLE && (mbist_done || mbist_fail))
        fail("mbist_done or mbist_fail high while mbist_en is low");
      if (bist_armed && bist_high_edges == BIST_BOUND + RESET_SETTLE && !mbist_done)
        fail($sformatf("mbist_done not high %0d cycles after mbist_en rose", BIST_BOUND));

      // Compare the timing-error stream
      index = cycle - TED_LATENCY;
      if (index >= 0 && index < ted_expect.size() && cycle <= end_cycle) begin
        expected = ted_expect[index];
        if (expected[15]) begin
          ted_skipped++;
        end else begin
          ted_compared++;
          if ({ted_valid, ted_error} != expected[12:0]) begin
            ted_mismatches++;
            if (ted_mismatches <= 10)
              fail($sformatf("ted_valid %0d ted_error 0x%03h, expected %0d 0x%03h (ted.hex line %0d)",
                             ted_valid, ted_error, expected[12], expected[11:0], index + 1));
          end
        end
      end

      // Measure the detector latency
      if (latency_from >= 0 && latency_cycles < 0 && cycle >= latency_from && ted_valid)
        latency_cycles = cycle - latency_from;
      if (latency_from >= 0 && latency_cycles < 0 && cycle == latency_from + 4 * TED_LATENCY) begin
        fail($sformatf("no ted_valid within %0d cycles of the transition in cycle %0d", 4 * TED_LATENCY, latency_from));
        latency_cycles = 4 * TED_LATENCY;
      end
    end
    tgt_valid_previous = tgt_valid;
    lp_previous = tgt_laser_power;
    wc_previous = tgt_write_current;
  end

  // Fabric-side output and protocol checks
  always @(negedge hclk) begin
    if (!run_over) begin
      if (!hresetn) begin
        in_data_phase = 1'b0;
        error_first_seen = 1'b0;
        data_phase_cycles = 0;
        if (fabric_reset_edges >= 1 && hreadyout !== 1'b1)
          fail("hreadyout not high during hresetn low");
        if (fabric_reset_edges >= FABRIC_SETTLE && irq !== 1'b0)
          fail("irq high during hresetn low");
      end else if (fabric_defined) begin

        // Check for unknown outputs
        if ($isunknown({hreadyout, hresp, irq}))
          fail("unknown value on hreadyout, hresp or irq");
        if (hreadyout && $isunknown(hrdata))
          fail("unknown hrdata while hreadyout is high");

        // Follow the response of the current data phase
        if (in_data_phase) begin
          data_phase_cycles++;
          if (data_phase_cycles > ACCESS_BOUND && !bound_reported) begin
            fail($sformatf("access to 0x%04h takes more than %0d hclk cycles", haddr_data, ACCESS_BOUND));
            bound_reported = 1'b1;
          end
          if (error_first_seen) begin
            if (!(hresp && hreadyout))
              fail("ERROR response without its second cycle (hresp and hreadyout high)");
            error_first_seen = 1'b0;
          end else if (hresp && !hreadyout) begin
            error_first_seen = 1'b1;
          end else if (hresp && hreadyout) begin
            fail("ERROR response without its first cycle (hresp high, hreadyout low)");
          end
        end else if (!hreadyout || hresp) begin
          fail($sformatf("hreadyout %0d hresp %0d with no transfer in its data phase", hreadyout, hresp));
        end

        // Start or end the data phase
        if (in_data_phase && hready) in_data_phase = 1'b0;
        if (hsel && htrans[1] && hready) begin
          in_data_phase = 1'b1;
          data_phase_cycles = 0;
          bound_reported = 1'b0;
          haddr_data = haddr;
        end
      end

      // Check that hrdata holds between transfers
      // It may move only on the edge that ends an OKAY data phase, or to 0 during hresetn low.
      if (fabric_defined && !$isunknown(hrdata_previous) && hrdata !== hrdata_previous
          && !(hreadyout === 1'b1 && hreadyout_previous === 1'b0 && hresp === 1'b0)
          && !(!hresetn && hrdata === 32'd0))
        fail($sformatf("hrdata moved from 0x%08h to 0x%08h with no transfer ending", hrdata_previous, hrdata));
      hrdata_previous = hrdata;
      hreadyout_previous = hreadyout;

      // Check the interrupt
      if (irq_enable_settle > 0) irq_enable_settle--;
      if (hresetn && fabric_defined) begin
        if (irq && !irq_previous) begin
          if (irq_quiet) fail("irq rose after a reset with no event enabled since");
          irq_rise_time.push_back($realtime);
        end
        if (irq && irq_enable_shadow == 4'd0 && irq_enable_settle == 0)
          fail("irq high while IRQ_ENABLE is 0");
      end
      irq_previous = irq;
    end
  end

  // Wait for a point offset after a cycle's rising edge
  task automatic wait_cycle_point(int target, realtime offset);
    forever begin
      if (cycle >= target && $realtime <= cycle_edge + offset) begin
        if (cycle_edge + offset > $realtime) #(cycle_edge + offset - $realtime);
        return;
      end
      @(posedge clk_sample);
    end
  endtask

  // Check whether hresetn has just been released, so a transfer can start in this hclk cycle
  function automatic bit at_fabric_release();
    return $realtime == fabric_release_time;
  endfunction

  // Perform one AHB-Lite transfer, with at least one IDLE cycle after it
  task automatic bus_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [2:0] size, output bit error, output logic [31:0] read_data,
                              output int cycles);
    int waited;

    // Drive the address phase, in the release cycle of hresetn when the op is already due
    if (!at_fabric_release()) begin
      @(posedge hclk);
      #(drive_skew);
    end
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    waited = 0;
    forever begin
      @(negedge hclk);
      if (hready) break;
      waited++;
      if (waited > ACCESS_ABORT) begin
        fail($sformatf("hready low for %0d cycles before the address phase", ACCESS_ABORT));
        finish_run();
      end
    end

    // Drive the data phase and wait for hready
    @(posedge hclk);
    #(drive_skew);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : 32'd0;
    cycles = 0;
    forever begin
      @(negedge hclk);
      cycles++;
      if (hready) break;
      if (cycles > ACCESS_ABORT) begin
        fail($sformatf("access to 0x%04h hangs for %0d hclk cycles", address, ACCESS_ABORT));
        finish_run();
      end
    end
    error = hresp;
    read_data = hrdata;
    @(posedge hclk);
    #(drive_skew);
    hwdata = 32'd0;
    haddr = 16'd0;
    bus_transfers++;
    if (error) bus_errors++;
  endtask

  function automatic string response_name(bit error);
    string name;
    name = "OKAY";
    if (error) name = "ERROR";
    return name;
  endfunction

  // Note an op that runs after its cycle
  function automatic void note_late(int index);
    if (cycle > op_cycle[index]) late_ops++;
  endfunction

  // Run one bus op and judge its response
  task automatic bus_op(int index);
    string       code;
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [2:0]  size;
    bit          expect_error;
    bit          error;
    logic [31:0] read_data;
    int          cycles;
    realtime     issued;
    code = op_code[index];
    write = code == "W" || code == "WE";
    expect_error = code == "WE" || code == "RE";
    address = op_arg0[index][15:0];
    data = (code == "RE") ? 32'd0 : op_arg1[index][31:0];
    mask = (code == "R") ? op_arg2[index][31:0] : 32'd0;
    size = (code == "WE") ? op_arg2[index][2:0] : (code == "RE") ? op_arg1[index][2:0] : 3'd2;
    if (op_arg0[index] > 64'hFFFF)
      fail($sformatf("address out of range, %s", op_where(index)));
    if (!hresetn) begin
      fail($sformatf("bus access while hresetn is low, %s", op_where(index)));
      return;
    end

    // Note writes that may raise the interrupt. After a reset only a write to IRQ_ENABLE, CTRL
    // or ENABLE can lead to an event, so irq must not rise before one of them starts.
    if (write && (address == REG_IRQ_ENABLE || address == REG_CTRL || address == REG_ENABLE)) irq_quiet = 1'b0;
    if (write && address == REG_IRQ_ENABLE) irq_enable_settle = 8;

    // Transfer and check the response
    issued = $realtime;
    bus_transfer(write, address, data, size, error, read_data, cycles);
    if (error != expect_error) begin
      fail($sformatf("%s response, expected %s, %s", response_name(error), response_name(expect_error),
                     op_where(index)));
    end else if (code == "R" && ((read_data ^ data) & mask) != 32'd0) begin
      fail($sformatf("hrdata 0x%08h, expected 0x%08h under mask 0x%08h, %s", read_data, data, mask, op_where(index)));
    end
    if (!error && address < REG_CTRL && cycles != 2 && !fabric_fresh)
      fail($sformatf("fabric-side access took %0d cycles, expected one wait state, %s", cycles, op_where(index)));
    fabric_fresh = 1'b0;

    // Follow the configuration that the bench itself needs
    if (!error && write) begin
      if (address == REG_IRQ_ENABLE) irq_enable_shadow = data[3:0];
      if (address == REG_SEED) seed_shadow = data[15:0];
      if (address == REG_POLY) taps_shadow = {data[15:3], 3'b000};
    end
    if (!error && !write && address == REG_RECORDS) begin
      records_issue.push_back(issued);
      records_done.push_back($realtime);
      records_value.push_back(int'(read_data[15:0]));
    end
    if (!error && !write && address == REG_PIPE_STATUS) begin
      pipe_read_time.push_back(issued);
      pipe_read_value.push_back(read_data);
    end
  endtask

  // Drive the sample reset
  task automatic sample_reset_op(int index);
    int      length;
    int      start;
    realtime offset;
    length = int'(op_arg0[index]);
    offset = drive_skew;
    if (op_argc[index] == 2) begin
      offset = op_arg1[index] / 1000.0;
      if (offset >= period_ns) begin
        fail($sformatf("reset phase not within one sample period, %s", op_where(index)));
        return;
      end
    end
    if (length < SAMPLE_RESET_MIN || length * period_ns < HCLK_RESET_MIN * HCLK_PERIOD)
      fail($sformatf("sample reset shorter than %0d clk_sample and %0d hclk cycles, %s",
                     SAMPLE_RESET_MIN, HCLK_RESET_MIN, op_where(index)));
    wait_cycle_point(op_cycle[index], offset);
    note_late(index);
    start = cycle;
    rst_sample_n = 1'b0;
    irq_quiet = 1'b1;
    seed_shadow = 16'hFFFF;
    taps_shadow = 16'h6000;
    $display("bench: cycle %0d, rst_sample_n low for %0d cycles", cycle, length);
    wait_cycle_point(start + length, offset);
    rst_sample_n = 1'b1;
  endtask

  // Drive the fabric reset, asserted and released just after hclk edges
  task automatic fabric_reset_op(int index);
    int length;
    length = int'(op_arg0[index]);
    if (length < HCLK_RESET_MIN || length * HCLK_PERIOD < SAMPLE_RESET_MIN * period_ns)
      fail($sformatf("fabric reset shorter than %0d hclk and %0d clk_sample cycles, %s",
                     HCLK_RESET_MIN, SAMPLE_RESET_MIN, op_where(index)));
    wait_cycle_point(op_cycle[index], drive_skew);
    note_late(index);
    @(posedge hclk);
    #(drive_skew);
    hresetn = 1'b0;
    irq_quiet = 1'b1;
    irq_enable_shadow = 4'd0;
    irq_enable_settle = 8;
    fabric_fresh = 1'b1;
    $display("bench: cycle %0d, hresetn low for %0d hclk cycles", cycle, length);
    repeat (length) @(posedge hclk);
    #(drive_skew);
    hresetn = 1'b1;
    fabric_release_time = $realtime;
  endtask

  // Assert both resets at one instant and release each after its own length
  // hresetn is released drive_skew after the first hclk edge that ends its length, as AHB releases it.
  task automatic both_resets_op(int index);
    int      sample_length;
    int      fabric_length;
    int      start;
    realtime offset;
    realtime fall;
    sample_length = int'(op_arg0[index]);
    fabric_length = int'(op_arg1[index]);
    offset = op_arg2[index] / 1000.0;
    if (offset >= period_ns) begin
      fail($sformatf("reset phase not within one sample period, %s", op_where(index)));
      return;
    end
    if (sample_length < SAMPLE_RESET_MIN || sample_length * period_ns < HCLK_RESET_MIN * HCLK_PERIOD)
      fail($sformatf("sample reset shorter than %0d clk_sample and %0d hclk cycles, %s",
                     SAMPLE_RESET_MIN, HCLK_RESET_MIN, op_where(index)));
    if (fabric_length < HCLK_RESET_MIN || fabric_length * HCLK_PERIOD < SAMPLE_RESET_MIN * period_ns)
      fail($sformatf("fabric reset shorter than %0d hclk and %0d clk_sample cycles, %s",
                     HCLK_RESET_MIN, SAMPLE_RESET_MIN, op_where(index)));
    wait_cycle_point(op_cycle[index], offset);
    note_late(index);

    // Fall together
    start = cycle;
    fall = $realtime;
    rst_sample_n = 1'b0;
    hresetn = 1'b0;
    irq_quiet = 1'b1;
    seed_shadow = 16'hFFFF;
    taps_shadow = 16'h6000;
    irq_enable_shadow = 4'd0;
    irq_enable_settle = 8;
    fabric_fresh = 1'b1;
    $display("bench: cycle %0d, rst_sample_n low for %0d cycles and hresetn for %0d hclk cycles from %0d ps",
             cycle, sample_length, fabric_length, op_arg2[index]);

    // Release each on its own clock
    fork
      begin
        wait_cycle_point(start + sample_length, offset);
        rst_sample_n = 1'b1;
      end
      begin
        @(posedge hclk);
        while ($realtime - fall < fabric_length * HCLK_PERIOD - 0.001) @(posedge hclk);
        #(drive_skew);
        hresetn = 1'b1;
        fabric_release_time = $realtime;
      end
    join
  endtask

  // Start a sample-side access and assert rst_sample_n some hclk cycles into its data phase
  task automatic cut_sample_op(int index);
    logic [15:0] address;
    bit          write;
    logic [31:0] data;
    int          delay;
    int          length;
    logic [1:0]  answers;
    int          waited;
    int          cycles;
    bit          error;
    logic [31:0] read_data;
    realtime     fall;
    realtime     ended;
    realtime     data_start;
    address = op_arg0[index][15:0];
    write = op_arg1[index][0];
    data = op_arg2[index][31:0];
    delay = int'(op_arg3[index]);
    length = int'(op_arg4[index]);
    answers = op_arg5[index][1:0];
    if (op_arg0[index] > 64'hFFFF || op_arg1[index] > 1 || op_arg5[index] < 1 || op_arg5[index] > 3) begin
      fail($sformatf("bad address, write flag or responses, %s", op_where(index)));
      return;
    end
    if (length < SAMPLE_RESET_MIN || length * period_ns < HCLK_RESET_MIN * HCLK_PERIOD)
      fail($sformatf("sample reset shorter than %0d clk_sample and %0d hclk cycles, %s",
                     SAMPLE_RESET_MIN, HCLK_RESET_MIN, op_where(index)));
    wait_cycle_point(op_cycle[index], drive_skew);
    note_late(index);
    if (write && (address == REG_IRQ_ENABLE || address == REG_CTRL || address == REG_ENABLE)) irq_quiet = 1'b0;

    // Drive the address phase
    @(posedge hclk);
    #(drive_skew);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    waited = 0;
    forever begin
      @(negedge hclk);
      if (hready) break;
      waited++;
      if (waited > ACCESS_ABORT) begin
        fail($sformatf("hready low for %0d cycles before the address phase", ACCESS_ABORT));
        finish_run();
      end
    end

    // Run the data phase and the reset side by side
    @(posedge hclk);
    data_start = $realtime;
    #(drive_skew);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? data : 32'd0;
    fork
      begin
        repeat (delay) @(posedge hclk);
        if (delay > 0) #(drive_skew);
        fall = $realtime;
        rst_sample_n = 1'b0;
        irq_quiet = 1'b1;
        seed_shadow = 16'hFFFF;
        taps_shadow = 16'h6000;
        #(length * period_ns);
        rst_sample_n = 1'b1;
      end
      begin
        cycles = 0;
        forever begin
          @(negedge hclk);
          cycles++;
          if (hready) break;
          if (cycles > ACCESS_ABORT) begin
            fail($sformatf("access to 0x%04h hangs for %0d hclk cycles", address, ACCESS_ABORT));
            finish_run();
          end
        end
        error = hresp;
        read_data = hrdata;
        ended = $realtime;
        @(posedge hclk);
        #(drive_skew);
        hwdata = 32'd0;
        haddr = 16'd0;
      end
    join
    bus_transfers++;
    fabric_fresh = 1'b0;
    if (error) begin
      bus_errors++;
      cut_error++;
    end else begin
      cut_okay++;
    end
    $display("bench: cycle %0d, %s of 0x%04h with rst_sample_n low from hclk cycle %0d of its data phase: %s in cycle %0.1f",
             cycle, write ? "write" : "read", address, delay, response_name(error), (ended - data_start) / HCLK_PERIOD);

    // Judge the response
    if (!answers[error]) begin
      fail($sformatf("%s response, expected %s, %s", response_name(error),
                     answers == 2'b11 ? "OKAY or ERROR" : response_name(answers[1]), op_where(index)));
    end else if (error && ended < fall) begin
      fail($sformatf("ERROR response to an access that ended before rst_sample_n fell, %s", op_where(index)));
    end else if (!error && !write && read_data != data) begin
      fail($sformatf("hrdata 0x%08h, expected 0x%08h, %s", read_data, data, op_where(index)));
    end
  endtask

  // Start a read and cut it with hresetn after some cycles of its data phase
  task automatic cut_read_op(int index);
    logic [15:0] address;
    int          delay;
    int          length;
    int          waited;
    address = op_arg0[index][15:0];
    delay = int'(op_arg1[index]);
    length = int'(op_arg2[index]);
    if (op_arg0[index] > 64'hFFFF)
      fail($sformatf("address out of range, %s", op_where(index)));
    if (length < HCLK_RESET_MIN || length * HCLK_PERIOD < SAMPLE_RESET_MIN * period_ns)
      fail($sformatf("fabric reset shorter than %0d hclk and %0d clk_sample cycles, %s",
                     HCLK_RESET_MIN, SAMPLE_RESET_MIN, op_where(index)));
    wait_cycle_point(op_cycle[index], drive_skew);
    note_late(index);
    if (!hresetn) begin
      fail($sformatf("bus access while hresetn is low, %s", op_where(index)));
      return;
    end

    // Drive the address phase
    @(posedge hclk);
    #(drive_skew);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    hsize = 3'd2;
    waited = 0;
    forever begin
      @(negedge hclk);
      if (hready) break;
      waited++;
      if (waited > ACCESS_ABORT) begin
        fail($sformatf("hready low for %0d cycles before the address phase", ACCESS_ABORT));
        finish_run();
      end
    end

    // Let the data phase run, then assert hresetn just after an hclk edge
    @(posedge hclk);
    #(drive_skew);
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (delay) @(negedge hclk);
    @(posedge hclk);
    #(drive_skew);
    hresetn = 1'b0;
    irq_quiet = 1'b1;
    irq_enable_shadow = 4'd0;
    irq_enable_settle = 8;
    fabric_fresh = 1'b1;
    bus_transfers++;
    $display("bench: cycle %0d, read of 0x%04h cut after %0d hclk cycles, hresetn low for %0d",
             cycle, address, delay, length);
    repeat (length) @(posedge hclk);
    #(drive_skew);
    haddr = 16'd0;
    hresetn = 1'b1;
    fabric_release_time = $realtime;
  endtask

  // Run one check op now
  task automatic check_op(int index);
    string code;
    code = op_code[index];
    if (code == "BIST") begin
      if (mbist_done !== op_arg0[index][0] || mbist_fail !== op_arg1[index][0])
        fail($sformatf("mbist_done %0d mbist_fail %0d, %s", mbist_done, mbist_fail, op_where(index)));
    end else if (code == "IRQ") begin
      if (irq !== op_arg0[index][0])
        fail($sformatf("irq %0d, %s", irq, op_where(index)));
    end else if (code == "TGT") begin
      if (tgt_pulses != 1)
        fail($sformatf("%0d tgt_valid pulses, expected 1, %s", tgt_pulses, op_where(index)));
      else if (tgt_pulse_lp != op_arg0[index][11:0] || tgt_pulse_wc != op_arg1[index][11:0])
        fail($sformatf("targets 0x%03h 0x%03h, %s", tgt_pulse_lp, tgt_pulse_wc, op_where(index)));
      tgt_pulses = 0;
    end else if (code == "NOTGT") begin
      if (tgt_pulses != 0)
        fail($sformatf("%0d tgt_valid pulses, expected none, %s", tgt_pulses, op_where(index)));
      tgt_pulses = 0;
    end else if (code == "MARK") begin
      mark_names.push_back(op_name[index]);
      mark_times.push_back(cycle_edge);
      $display("FIGURE %s %0.3f", op_name[index], cycle_edge);
    end
  endtask

  // Run the ops in order, each after the one before it has finished
  task automatic run_ops();
    string code;
    for (int index = 0; index < op_code.size(); index++) begin
      current_op = index;
      code = op_code[index];
      if (code == "RSTS") begin
        sample_reset_op(index);
      end else if (code == "RSTH") begin
        fabric_reset_op(index);
      end else if (code == "RCUT") begin
        cut_read_op(index);
      end else if (code == "RSTB") begin
        both_resets_op(index);
      end else if (code == "SCUT") begin
        cut_sample_op(index);
      end else if ((code == "W" || code == "R" || code == "WE" || code == "RE")
                   && at_fabric_release() && cycle >= op_cycle[index]) begin
        note_late(index);
        bus_op(index);
      end else begin
        wait_cycle_point(op_cycle[index], drive_skew);
        note_late(index);
        if (code == "W" || code == "R" || code == "WE" || code == "RE") begin
          bus_op(index);
        end else if (code == "MBIST") begin
          mbist_en = op_arg0[index][0];
          $display("bench: cycle %0d, mbist_en %0d", cycle, mbist_en);
        end else if (code == "END") begin
          finish_run();
        end else begin
          check_op(index);
        end
      end
    end
  endtask

  // Find a mark by name
  function automatic realtime mark_time(string name);
    foreach (mark_names[i]) if (mark_names[i] == name) return mark_times[i];
    return -1.0;
  endfunction

  // Check the virus window
  task automatic check_virus_window();
    realtime from_ns;
    realtime to_ns;
    int      in_window;
    from_ns = mark_time("virus_from_ns");
    to_ns = mark_time("virus_to_ns");
    if (from_ns < 0.0 || to_ns < 0.0) begin
      fail("virus_from_ns or virus_to_ns not marked");
      return;
    end
    if ((to_ns - from_ns) / period_ns < VIRUS_WINDOW_MIN - 0.5)
      fail($sformatf("virus window holds %0.1f cycles, fewer than %0d", (to_ns - from_ns) / period_ns, VIRUS_WINDOW_MIN));

    // Check capture and correlation in the window
    in_window = 0;
    foreach (pipe_read_time[i]) begin
      if (pipe_read_time[i] >= from_ns && pipe_read_time[i] <= to_ns) begin
        in_window++;
        if (pipe_read_value[i][2:1] != 2'b11)
          fail($sformatf("PIPE_STATUS 0x%02h in the virus window, capturing or array_busy low", pipe_read_value[i][7:0]));
      end
    end
    $display("bench: virus window %0.1f cycles, %0d PIPE_STATUS reads inside", (to_ns - from_ns) / period_ns, in_window);
  endtask

  // Fit the period of a run of events
  function automatic real fitted_slope(realtime times [$], int first);
    real count;
    real mean_index;
    real mean_time;
    real numerator;
    real denominator;
    count = times.size() - first;
    mean_index = 0.0;
    mean_time = 0.0;
    for (int i = first; i < times.size(); i++) begin
      mean_index += i;
      mean_time += times[i];
    end
    mean_index /= count;
    mean_time /= count;
    numerator = 0.0;
    denominator = 0.0;
    for (int i = first; i < times.size(); i++) begin
      numerator += (i - mean_index) * (times[i] - mean_time);
      denominator += (i - mean_index) * (i - mean_index);
    end
    return numerator / denominator;
  endfunction

  // Measure the record period from interrupts, else from RECORDS reads
  task automatic report_record_cycles();
    real intervals [$];
    real mean;
    bit  steady;
    int  first;
    real estimate [$];
    int  estimate_count [$];
    real middle_before;
    real middle_after;

    // Use the interrupt rises when only record_done is enabled
    first = irq_rise_time.size() >= 4 ? 1 : 0;
    if (irq_enable_shadow == 4'b0001 && irq_rise_time.size() - first >= 3) begin
      for (int i = first + 1; i < irq_rise_time.size(); i++)
        intervals.push_back((irq_rise_time[i] - irq_rise_time[i - 1]) / period_ns);
      mean = (irq_rise_time[irq_rise_time.size() - 1] - irq_rise_time[first]) / period_ns / intervals.size();
      steady = 1'b1;
      foreach (intervals[i]) if (intervals[i] < 0.9 * mean || intervals[i] > 1.1 * mean) steady = 1'b0;
      if (steady) begin
        $display("bench: record period from %0d irq rises", irq_rise_time.size() - first);
        $display("FIGURE record_cycles %0d", $rtoi(fitted_slope(irq_rise_time, first) / period_ns + 0.5));
        return;
      end
    end

    // Place each single step of RECORDS between the reads around it
    for (int i = 1; i < records_value.size(); i++) begin
      if (records_value[i] == records_value[i - 1] + 1) begin
        middle_before = (records_issue[i - 1] + records_done[i - 1]) / 2.0;
        middle_after = (records_issue[i] + records_done[i]) / 2.0;
        estimate.push_back((middle_before + middle_after) / 2.0 / period_ns);
        estimate_count.push_back(records_value[i]);
      end
    end
    first = estimate.size() >= 3 ? 1 : 0;
    if (estimate.size() - first >= 2) begin
      mean = (estimate[estimate.size() - 1] - estimate[first])
             / (estimate_count[estimate.size() - 1] - estimate_count[first]);
      $display("bench: record period from %0d RECORDS steps", estimate.size() - first);
      $display("FIGURE record_cycles %0d", $rtoi(mean + 0.5));
      return;
    end
    fail("record_cycles cannot be measured: too few record_done interrupts or RECORDS steps");
  endtask

  // Close the run
  task automatic finish_run();
    if (run_over) $finish;
    if (test_name == "virus" && failures < FAIL_LIMIT) begin
      check_virus_window();
      if (latency_cycles < 0) begin
        fail("ted latency not measured: no locked cycle with a transition");
      end else begin
        $display("FIGURE ted_latency_cycles %0d", latency_cycles);
        if (latency_cycles > TED_LATENCY)
          fail($sformatf("ted latency %0d cycles, more than %0d", latency_cycles, TED_LATENCY));
      end
      report_record_cycles();
    end
    $display("bench: %s ends at cycle %0d: %0d ops (%0d late), %0d transfers (%0d ERROR), %0d ted lines compared, %0d skipped",
             test_name, cycle, current_op + 1, late_ops, bus_transfers, bus_errors, ted_compared, ted_skipped);
    if (cut_okay + cut_error > 0)
      $display("bench: %0d accesses cut by rst_sample_n, %0d OKAY and %0d ERROR", cut_okay + cut_error, cut_okay, cut_error);
    $display("FIGURE cycles %0d", cycle);
    run_over = 1'b1;
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

  // Stop after too many failures
  initial begin
    wait (stop_requested);
    finish_run();
  end

  // Main sequence
  initial begin
    bit      loaded;
    int      period_ps;
    realtime watchdog;

    // Read the plusargs
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.714;
    if (!$value$plusargs("phase_ps=%d", phase_ps)) phase_ps = 0;
    phase_ps = ((phase_ps % 2000) + 2000) % 2000;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    sample_high = (period_ps / 2) / 1000.0;
    sample_low = (period_ps - period_ps / 2) / 1000.0;
    drive_skew = period_ns / 8.0 < 0.05 ? period_ns / 8.0 : 0.05;
    if (test_name == "" || period_ps < 100) begin
      fail("run needs +test=NAME and a sample period of at least 0.1 ns");
      finish_run();
    end
    case_dir = {"tests/cases/", test_name, "/"};
    $display("bench: test %s, clk_sample %0.3f ns, hclk %0.1f ns, hclk phase %0d ps",
             test_name, period_ns, HCLK_PERIOD, phase_ps);

    // Load the case
    load_case(loaded);
    if (!loaded) finish_run();
    $display("bench: %s holds %0d stream cycles, %0d ted lines, %0d ops ending at cycle %0d",
             case_dir, stim.size(), ted_expect.size(), op_code.size(), end_cycle);

    // Start the clocks, the ops and the watchdog
    fork
      run_sample_clock();
      run_fabric_clock();
      run_ops();
    join_none
    watchdog = START_TIME + (end_cycle + 4000) * period_ns + op_code.size() * ACCESS_ABORT * HCLK_PERIOD;
    #(watchdog);
    fail($sformatf("watchdog: run still going at %0.1f ns, op %0d of %0d", $realtime, current_op + 1, op_code.size()));
    finish_run();
  end

endmodule
