module power_trace;
  timeunit 1ns;
  timeprecision 1ps;

  real start_ns;
  real end_ns;
  string file_name;

  // Activity is recorded over the run's power window only. The simulation stops at the window's
  // end, so the run's own verdict comes from a run without this trace.
  initial begin
    if ($value$plusargs("trace_file=%s", file_name) && $value$plusargs("trace_start_ns=%f", start_ns)
        && $value$plusargs("trace_end_ns=%f", end_ns)) begin
      #(start_ns);
      $dumpfile(file_name);
      $dumpvars(0, banteng_tb.dut);
      #(end_ns - start_ns);
      $finish;
    end
  end

endmodule

bind banteng_tb power_trace u_power_trace ();
