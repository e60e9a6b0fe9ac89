// Lag cell testbench
`timescale 1ns/1ps

module lag_cell_tb;

    localparam real PERIOD = 0.714;
    localparam int TERMS = 2048;
    localparam int DRAIN_CYCLES = 4;
    localparam int REPORT_LIMIT = 10;

    // Kinds of check after each edge
    localparam int CHAIN = 0;
    localparam int SUM = 1;
    localparam int EARLY = 2;
    localparam int LATE = 3;

    logic        clk;
    logic        rst;
    logic        scan_en;
    logic [31:0] x;
    logic [3:0]  pattern;
    logic        load;
    logic        copy;
    logic [21:0] shadow_in;
    wire  [21:0] shadow_out;

    tce_lag_cell dut (
        .clk        (clk),
        .shadow_clk (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .x          (x),
        .pattern    (pattern),
        .load       (load),
        .copy       (copy),
        .shadow_in  (shadow_in),
        .shadow_out (shadow_out)
    );

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2) clk = ~clk;
    end

    // Passes and words of the vector file
    string       pass_name [$];
    int          pass_gap [$];
    bit          pass_probe [$];
    logic [21:0] pass_sum [$];
    logic [21:0] pass_early [$];
    logic [21:0] pass_late [$];
    int          pass_scan [$];
    int          pass_reset_word [$];
    int          pass_reset_cycles [$];
    logic [31:0] word_x [$];
    logic [3:0]  word_pattern [$];

    // Schedule, one entry per clock edge
    int          edge_word [];
    bit          edge_load [];
    bit          edge_copy [];
    int          edge_kind [];
    int          edge_pass [];
    int          edge_report [];
    bit          edge_rst [];
    int          edge_scan [];
    logic [21:0] edge_expected [];

    int passes_failed [int];
    int chain_mismatches = 0;
    int mismatches = 0;
    int chain_checks = 0;
    int copy_checks = 0;
    int reset_edges = 0;
    int scan_edges = 0;

    // Check that the pass before holds exactly one pass of words
    function automatic void close_pass(int line_number);
        int expected_words = TERMS * pass_name.size();
        if (word_x.size() != expected_words)
            $fatal(1, "lag_cell: line %0d: pass %0d has %0d words, not %0d", line_number, pass_name.size() - 1,
                   word_x.size() - TERMS * (pass_name.size() - 1), TERMS);
    endfunction

    task automatic read_vectors(string path);
        int fd;
        int line_number = 0;
        int declared = -1;
        string line;
        string token;
        string name;
        int gap;
        int probe;
        int scan;
        int reset_word;
        int reset_cycles;
        logic [21:0] total;
        logic [21:0] early;
        logic [21:0] late;
        logic [31:0] value;
        logic [3:0]  bits;

        fd = $fopen(path, "r");
        if (fd == 0) $fatal(1, "lag_cell: cannot open the vector file %s", path);
        while (declared < 0 && $fgets(line, fd) != 0) begin
            line_number++;
            if ($sscanf(line, "%s", token) != 1) continue;
            if (token == "pass") begin
                close_pass(line_number);
                if ($sscanf(line, "%s %s %d %d %h %h %h %d %d %d", token, name, gap, probe, total, early, late, scan,
                            reset_word, reset_cycles) != 10)
                    $fatal(1, "lag_cell: line %0d: unreadable pass header: %s", line_number, line);
                if (scan < 0 || scan > 100 || reset_cycles < 0 ||
                    (reset_cycles > 0 && (probe != 0 || reset_word < 2 || reset_word + reset_cycles > TERMS)))
                    $fatal(1, "lag_cell: line %0d: pass %s cannot be run: %s", line_number, name, line);
                pass_name.push_back(name);
                pass_gap.push_back(gap);
                pass_probe.push_back(probe != 0);
                pass_sum.push_back(total);
                pass_early.push_back(early);
                pass_late.push_back(late);
                pass_scan.push_back(scan);
                pass_reset_word.push_back(reset_word);
                pass_reset_cycles.push_back(reset_cycles);
            end else if (token == "end") begin
                close_pass(line_number);
                if ($sscanf(line, "%s %d", token, declared) != 2)
                    $fatal(1, "lag_cell: line %0d: unreadable end line: %s", line_number, line);
            end else begin
                if (pass_name.size() == 0 || token.len() != 8 || $sscanf(line, "%h %h", value, bits) != 2)
                    $fatal(1, "lag_cell: line %0d: not a word: %s", line_number, line);
                if (word_x.size() >= TERMS * pass_name.size())
                    $fatal(1, "lag_cell: line %0d: pass %s has more than %0d words", line_number,
                           pass_name[pass_name.size() - 1], TERMS);
                word_x.push_back(value);
                word_pattern.push_back(bits);
            end
        end
        $fclose(fd);
        if (declared < 0) $fatal(1, "lag_cell: %s ends before its end line", path);
        if (declared != pass_name.size() || declared == 0)
            $fatal(1, "lag_cell: %s declares %0d passes and holds %0d", path, declared, pass_name.size());
    endtask

    // Mark a copy and the value that it must catch
    function automatic void plan_copy(int cycle, int kind, int pass, logic [21:0] expected);
        if (edge_rst[cycle]) $fatal(1, "lag_cell: pass %0d %s would copy in reset at edge %0d", pass, pass_name[pass], cycle);
        edge_copy[cycle] = 1'b1;
        edge_kind[cycle] = kind;
        edge_pass[cycle] = pass;
        edge_expected[cycle] = expected;
    endfunction

    function automatic void plan_report(int cycle, int pass);
        if (edge_report[cycle] >= 0)
            $fatal(1, "lag_cell: passes %0d and %0d end at the same edge %0d", edge_report[cycle], pass, cycle);
        edge_report[cycle] = pass;
    endfunction

    // Place every pass on the clock
    // A pass whose first word is taken at edge F is loaded at F + 1 and holds
    // its sum after F + 2,048, so copy is taken at F + 2,049. With no gap that
    // edge is also the next pass's load. A pass reset at word R takes words up
    // to R + C - 1, holds rst over edges F + R to F + R + C - 1 and is never
    // copied, and the next pass's gap counts from the first edge out of reset.
    function automatic int plan_cycles();
        int first [$];
        int cycle = 0;
        int cycles;
        int words;
        foreach (pass_name[pass]) begin
            cycle += pass_gap[pass];
            first.push_back(cycle);
            cycle += pass_reset_cycles[pass] > 0 ? pass_reset_word[pass] + pass_reset_cycles[pass] : TERMS;
        end
        cycles = cycle + DRAIN_CYCLES;
        edge_word = new[cycles];
        edge_load = new[cycles];
        edge_copy = new[cycles];
        edge_kind = new[cycles];
        edge_pass = new[cycles];
        edge_report = new[cycles];
        edge_rst = new[cycles];
        edge_scan = new[cycles];
        edge_expected = new[cycles];
        foreach (edge_word[index]) begin
            edge_word[index] = -1;
            edge_kind[index] = CHAIN;
            edge_pass[index] = -1;
            edge_report[index] = -1;
        end

        // Mark resets and scan shares first, so that no copy lands in reset
        // A pass's scan share covers the edges that add its terms, one after
        // those that take its words, so that each pass is judged on its own share.
        foreach (first[pass]) begin
            words = pass_reset_cycles[pass] > 0 ? pass_reset_word[pass] + pass_reset_cycles[pass] : TERMS;
            for (int index = first[pass] - pass_gap[pass] + 1; index <= first[pass] + words; index++)
                edge_scan[index] = pass_scan[pass];
            for (int index = 0; index < pass_reset_cycles[pass]; index++)
                edge_rst[first[pass] + pass_reset_word[pass] + index] = 1'b1;
        end

        foreach (first[pass]) begin
            words = pass_reset_cycles[pass] > 0 ? pass_reset_word[pass] + pass_reset_cycles[pass] : TERMS;
            for (int index = 0; index < words; index++) edge_word[first[pass] + index] = TERMS * pass + index;
            edge_load[first[pass] + 1] = 1'b1;
            if (pass_reset_cycles[pass] > 0) begin
                plan_report(first[pass] + words - 1, pass);
                continue;
            end
            plan_copy(first[pass] + TERMS + 1, SUM, pass, pass_sum[pass]);

            // Copy a cycle either side too, which must miss the last term and catch the next one
            if (pass_probe[pass]) begin
                plan_copy(first[pass] + TERMS, EARLY, pass, pass_early[pass]);
                plan_copy(first[pass] + TERMS + 2, LATE, pass, pass_late[pass]);
            end
            plan_report(first[pass] + TERMS + (pass_probe[pass] ? 2 : 1), pass);
        end
        foreach (edge_load[index])
            if (edge_load[index] && edge_rst[index]) $fatal(1, "lag_cell: a load falls in reset at edge %0d", index);
        return cycles;
    endfunction

    function automatic string kind_name(int kind);
        case (kind)
            SUM: return "on time";
            EARLY: return "one cycle early";
            LATE: return "one cycle late";
            default: return "shift";
        endcase
    endfunction

    // Compare shadow_out after an edge
    function automatic void check_edge(int cycle, logic [21:0] shifted);
        logic [21:0] expected = edge_kind[cycle] == CHAIN ? shifted : edge_expected[cycle];
        int pass = edge_pass[cycle];
        if (edge_kind[cycle] == CHAIN) chain_checks++;
        else copy_checks++;
        if (shadow_out !== expected) begin
            mismatches++;
            if (pass >= 0) passes_failed[pass] = 1;
            else chain_mismatches++;
            if (mismatches <= REPORT_LIMIT) begin
                if (pass >= 0)
                    $error("lag_cell: mismatch in pass %0d %s, copy %s at edge %0d: expected 0x%06h (%0d), got 0x%06h (%0d)",
                           pass, pass_name[pass], kind_name(edge_kind[cycle]), cycle, expected, $signed(expected),
                           shadow_out, $signed(shadow_out));
                else
                    $error("lag_cell: mismatch in the shadow chain at edge %0d: expected 0x%06h, got 0x%06h",
                           cycle, expected, shadow_out);
            end
        end
    endfunction

    // Report a pass once its last copy is checked, or once its reset ends
    function automatic void report_pass(int pass);
        string probes = "";
        string scan = "";
        if (pass_scan[pass] > 0) scan = $sformatf(", scan_en in %0d%%", pass_scan[pass]);
        if (pass_reset_cycles[pass] > 0) begin
            $display("lag_cell: pass %0d %s, gap %0d%s: reset at word %0d for %0d cycle%s, not judged", pass,
                     pass_name[pass], pass_gap[pass], scan, pass_reset_word[pass], pass_reset_cycles[pass],
                     pass_reset_cycles[pass] == 1 ? "" : "s");
            return;
        end
        if (pass_probe[pass])
            probes = $sformatf(", 0x%06h one cycle early and 0x%06h one cycle late", pass_early[pass], pass_late[pass]);
        $display("lag_cell: pass %0d %s, gap %0d%s: sum 0x%06h (%0d)%s %s", pass, pass_name[pass], pass_gap[pass], scan,
                 pass_sum[pass], $signed(pass_sum[pass]), probes, passes_failed.exists(pass) ? "FAILED" : "matches");
    endfunction

    initial begin
        string path;
        int cycles;
        int word;
        int probes;
        int interrupted;
        int judged;
        int failed;
        logic [21:0] shifted;

        // Hold the inputs idle while the vectors are read
        rst = 1'b0;
        scan_en = 1'b0;
        x = 32'd0;
        pattern = 4'd0;
        load = 1'b0;
        copy = 1'b0;
        shadow_in = 22'd0;

        if (!$value$plusargs("vectors=%s", path)) $fatal(1, "lag_cell: no +vectors=FILE");
        read_vectors(path);
        probes = 0;
        interrupted = 0;
        foreach (pass_name[pass]) begin
            probes += pass_probe[pass];
            interrupted += pass_reset_cycles[pass] > 0;
        end
        judged = pass_name.size() - interrupted;
        cycles = plan_cycles();
        $display("lag_cell: %0d passes (%0d judged, %0d interrupted by reset), %0d terms, %0d probed passes, %0d cycles from %s",
                 pass_name.size(), judged, interrupted, word_x.size(), probes, cycles, path);

        // Drive each edge's inputs at the falling edge before it
        for (int cycle = 0; cycle <= cycles; cycle++) begin
            @(negedge clk);
            if (cycle > 0) begin
                check_edge(cycle - 1, shifted);
                if (edge_report[cycle - 1] >= 0) report_pass(edge_report[cycle - 1]);
            end
            if (cycle == cycles) break;
            word = edge_word[cycle];
            x = word >= 0 ? word_x[word] : 32'd0;
            pattern = word >= 0 ? word_pattern[word] : 4'd0;
            load = edge_load[cycle];
            copy = edge_copy[cycle];
            rst = edge_rst[cycle];
            scan_en = edge_scan[cycle] > 0 && $urandom_range(99) < edge_scan[cycle];
            reset_edges += rst;
            scan_edges += scan_en;
            shadow_in = 22'($urandom);
            shifted = shadow_in;
        end

        // Count the shadow chain as one more item
        failed = passes_failed.num() + (chain_mismatches > 0);
        $display("lag_cell: %0d copies checked, %0d shift cycles checked with %0d mismatches", copy_checks,
                 chain_checks, chain_mismatches);
        $display("lag_cell: rst asserted in %0d cycles, scan_en in %0d of %0d cycles", reset_edges, scan_edges, cycles);
        $display("lag_cell: %0d passes interrupted by reset, not judged", interrupted);
        $display("LAG_CELL %s", mismatches == 0 ? "PASS" : "FAIL");
        $display("lag_cell: %0d passed, %0d failed", judged + 1 - failed, failed);
        if (mismatches != 0) $fatal(1, "lag_cell: %0d mismatches", mismatches);
        $finish;
    end

endmodule
