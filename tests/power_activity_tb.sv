// Top-level testbench run with its switching activity dumped over one window
module power_activity_tb;

  timeunit 1ns;
  timeprecision 1ps;

  gps_correlator_tb bench ();

  real start_ns;
  real end_ns;
  string activity_file;

  // Without a file the bench runs as it is; with one, the run stops at
  // the end of the window
  initial begin
    if ($value$plusargs("activity_file=%s", activity_file)) begin
      if (!$value$plusargs("activity_start_ns=%f", start_ns)
          || !$value$plusargs("activity_end_ns=%f", end_ns) || end_ns <= start_ns) begin
        $display("ACTIVITY FAIL: +activity_start_ns and +activity_end_ns are needed with +activity_file");
        $finish;
      end
      #(start_ns * 1ns);
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      $display("ACTIVITY start %0d ns", longint'($realtime));
      #((end_ns - start_ns) * 1ns);
      $display("ACTIVITY end %0d ns", longint'($realtime));
      $dumpflush;
      $finish;
    end
  end

endmodule
