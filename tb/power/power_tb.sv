// Workload activity window

module power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  ce_tb u_bench ();

  string vcd_file;
  real start_ns;
  real end_ns;

  // Dump the engine's nets from the window's start and stop the run at its end.
  // Without a window the bench runs to its own end and dumps nothing.
  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file) || !$value$plusargs("window_start_ns=%f", start_ns) ||
        !$value$plusargs("window_end_ns=%f", end_ns)) begin
      $display("power_tb: no window, the bench runs alone");
    end
    else begin
      if (end_ns <= start_ns) begin
        $display("power_tb: the window from %0.1f ns to %0.1f ns is empty", start_ns, end_ns);
        $fatal(1);
      end
      $display("power_tb: dumping from %0.1f ns to %0.1f ns into %s", start_ns, end_ns, vcd_file);
      $dumpfile(vcd_file);
      #(start_ns);
      $dumpvars(0, u_bench.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $display("power_tb: window done at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
