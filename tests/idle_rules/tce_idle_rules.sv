// Idle rules of the fit gate and record requests

module tce_idle_rules;

  wire clk        = bayeux_tce_tb.clk_sample;
  wire func_rst   = bayeux_tce_tb.dut.func_rst;
  wire fit_start  = bayeux_tce_tb.dut.u_lsq.fit_start;
  wire fit_busy   = bayeux_tce_tb.dut.u_lsq.fit_busy;
  wire fit_gate   = bayeux_tce_tb.dut.u_lsq.u_clock_gate.en;
  wire map_req    = bayeux_tce_tb.dut.u_records.map_req;
  wire map_grant  = bayeux_tce_tb.dut.u_records.map_grant;
  wire wr_req     = bayeux_tce_tb.dut.u_records.wr_req;
  wire wr_grant   = bayeux_tce_tb.dut.u_records.wr_grant;

  bit armed;
  bit busy_before;
  bit map_grant_before;
  bit wr_grant_before;
  int gate_errors;
  int request_errors;
  int fit_starts;
  int grants;

  // Sample between edges, after the registers and their logic have settled
  always @(negedge clk) begin
    if (armed && !func_rst && !fit_start && !fit_busy && !busy_before && fit_gate) begin
      gate_errors++;
      if (gate_errors <= 5) $error("fit clock gate open while the fit unit is idle at %0t", $realtime);
    end
    if (armed && map_grant_before && map_req) begin
      request_errors++;
      if (request_errors <= 5) $error("map_req still high in the cycle after map_grant at %0t", $realtime);
    end
    if (armed && wr_grant_before && wr_req) begin
      request_errors++;
      if (request_errors <= 5) $error("wr_req still high in the cycle after wr_grant at %0t", $realtime);
    end

    // Count what the rules saw
    if (armed && fit_start) fit_starts++;
    if (armed && (map_grant || wr_grant)) grants++;

    // Arm once a reset has cleared the random start state
    if (func_rst) armed = 1'b1;
    busy_before = fit_busy;
    map_grant_before = map_grant;
    wr_grant_before = wr_grant;
  end

  final $display("- idle rules: %0d fit starts and %0d grants seen, %0d gate and %0d request errors",
                 fit_starts, grants, gate_errors, request_errors);

endmodule

bind bayeux_tce_tb tce_idle_rules u_idle_rules ();
