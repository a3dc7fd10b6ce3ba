// Activity window around the testbench

`timescale 1ns / 1ps

module power_window_tb;

  inlet_ra_tb bench ();

  real from_ns;
  real to_ns;
  string dump_file;

  // Dump the netlist between two times given on the command line
  // The run ends at the window's close, because a second dump file cannot be
  // opened in the same run.
  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("dump_file=%s", dump_file))
        dump_file = "activity.vcd";
      #(from_ns);
      $display("[%0t] window: dump on, %s", $realtime, dump_file);
      $dumpfile(dump_file);
      $dumpvars(2, bench.dut.netlist);
      #(to_ns - from_ns);
      $dumpflush;
      $display("[%0t] window: dump off", $realtime);
      $display("WINDOW DONE");
      $finish;
    end
  end

endmodule
