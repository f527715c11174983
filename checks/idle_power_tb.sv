`timescale 1ns/1ps

module idle_power_tb;

  eos_tb bench ();

  string dump_file = "activity.vcd";
  real from_ns = 0.0;
  real start_ns;
  int cycles = 3000;

  // The dump lasts from $dumpvars to the end of the run, whatever its
  // scope, so the run ends with the window. In the workload the window
  // opens with the drain measurement, when every port takes data.
  initial begin
    void'($value$plusargs("dump_file=%s", dump_file));
    void'($value$plusargs("window_from_ns=%f", from_ns));
    void'($value$plusargs("window_cycles=%d", cycles));
    if ($test$plusargs("window_at_drain"))
      wait (eos_tb_pkg::measure);
    else
      #(from_ns);
    @(posedge bench.core_clk);
    start_ns = $realtime;
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    repeat (cycles) @(posedge bench.core_clk);
    $display("POWER window %0.1f to %0.1f ns, %0d core cycles, %0d bench errors",
             start_ns, $realtime, cycles, eos_tb_pkg::errors);
    $dumpflush;
    $finish;
  end

endmodule
