// ----------------------------------------------------------------------
// power_top.sv: testbench wrapper that dumps a power window
// ----------------------------------------------------------------------

module hds_power_top;

  hds_tb bench ();

  string dump_file;
  real   from_ns = 0.0;
  real   to_ns   = 0.0;

  // The run ends at the close of the window, so the dump holds the
  // window alone and its last time stamp is the window's end.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      void'($value$plusargs("dump_from_ns=%f", from_ns));
      void'($value$plusargs("dump_to_ns=%f", to_ns));
      if (to_ns <= from_ns)
        $fatal(1, "power window %.1f to %.1f ns is empty", from_ns, to_ns);
      #(from_ns * 1ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      $display("POWER WINDOW start %.1f ns", $realtime);
      #((to_ns - from_ns) * 1ns);
      $display("POWER WINDOW end %.1f ns", $realtime);
      $dumpflush;
      $finish;
    end
  end

endmodule
