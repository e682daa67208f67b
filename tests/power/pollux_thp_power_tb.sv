// Power activity wrapper

`timescale 1ns/1ps

module pollux_thp_power_tb;

  pollux_thp_tb bench ();

  real   from_ns;
  real   to_ns;
  string dump_file;

  // Dump the design's activity over one window of the run
  // With no window the run goes on as the plain bench, which prints the window's figures.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns) || to_ns <= from_ns) begin
        $display("POWER FAIL: give a window with +dump_from_ns and +dump_to_ns");
        $finish;
      end
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      $display("POWER dump from %0.1f ns", $realtime);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER dump to %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
