// Activity window around the testbench
module power_dump;

  dtc_tb tb ();

  real from_ns;
  real to_ns;
  string file;

  // Dump the netlist's activity from +dump_from_ns to +dump_to_ns
  // Without the three plusargs the testbench runs as it is, so that the
  // first run can find the window that the second one dumps.
  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)
        && $value$plusargs("dump_file=%s", file)) begin
      #(from_ns * 1ns);
      $dumpfile(file);
      $dumpvars(0, power_dump.tb.dut);
      $display("POWER dump from %0.3f ns", $realtime);
      #((to_ns - from_ns) * 1ns);
      $dumpflush;
      $display("POWER dump to %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
