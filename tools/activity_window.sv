// Activity window of the bench

`timescale 1ns/1ps

module activity_window;
  string from_mark;
  string to_mark;
  string saif;
  int    for_ps;

  // Tell whether the bench stands at the edge of a mark
  // The bench notes a mark's time at the edge of its cycle but runs the op a
  // little after it, so the trace has to start from the edge itself.
  function automatic bit at_mark(string name);
    int index;
    index = bayeux_tce_tb.current_op;
    return index >= 0 && index < bayeux_tce_tb.op_code.size() && bayeux_tce_tb.op_code[index] == "MARK"
           && bayeux_tce_tb.op_name[index] == name && bayeux_tce_tb.cycle == bayeux_tce_tb.op_cycle[index];
  endfunction

  // Trace from one mark to the next, or for a number of picoseconds
  // The SAIF writer ignores $dumpoff, so the run ends where the window ends.
  initial begin
    if ($value$plusargs("activity_from=%s", from_mark) && $value$plusargs("activity_saif=%s", saif)) begin
      if (!$value$plusargs("activity_to=%s", to_mark)) to_mark = "";
      if (!$value$plusargs("activity_for_ps=%d", for_ps)) for_ps = 0;
      do @(posedge bayeux_tce_tb.clk_sample); while (!at_mark(from_mark));
      $dumpfile(saif);
      $dumpvars;
      $display("activity_window: tracing from %0.3f ns into %s", $realtime, saif);
      if (for_ps > 0) #(for_ps / 1000.0);
      else do @(posedge bayeux_tce_tb.clk_sample); while (!at_mark(to_mark));
      $display("activity_window: stopped at %0.3f ns", $realtime);
      $finish;
    end
  end
endmodule

bind bayeux_tce_tb activity_window activity_window ();
