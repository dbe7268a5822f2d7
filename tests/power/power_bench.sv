// Power activity window

`timescale 1ns/1ps

module power_bench;
  string vcd_file;
  real from_ns;
  real to_ns;

  sestri_bf_tb bench ();

  // Dump one window of the workload run, then stop
  // The dump ends the run at the window's end, because a dump that only pauses
  // still carries the run's last time and so stretches the window.
  initial begin
    if ($value$plusargs("power_vcd=%s", vcd_file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)) begin
        $display("BENCH FAIL power_bench: +power_from_ns and +power_to_ns must go with +power_vcd");
        $finish;
      end
      if (to_ns <= from_ns) begin
        $display("BENCH FAIL power_bench: window %0.1f to %0.1f ns is empty", from_ns, to_ns);
        $finish;
      end

      // Record the nets of the netlist and the ports of its cells
      $dumpfile(vcd_file);
      #(from_ns);
      $display("power_bench: dumping from %0.1f ns into %s", $realtime, vcd_file);
      $dumpvars(2, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("power_bench: window ends at %0.1f ns", $realtime);
      $finish;
    end
  end
endmodule
