`timescale 1ns/1ps

module hutia_power_dump;

  hutia_tb bench ();

  // ACTIVITY WINDOW
  // With +dump_file the run is cut at the end of the window, because the
  // value change dump must end where the window ends. Without it the bench
  // runs to its own end and prints its figures.
  string dump_file;
  real dump_from_ns;
  real dump_to_ns;

  initial
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from_ns) || !$value$plusargs("dump_to_ns=%f", dump_to_ns)
          || dump_to_ns <= dump_from_ns) begin
        $display("DUMP_ERROR window not given");
        $finish;
      end
      #(dump_from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      $display("DUMP_START %0.3f", $realtime);
      #(dump_to_ns - dump_from_ns);
      $display("DUMP_END %0.3f", $realtime);
      $finish;
    end

endmodule
