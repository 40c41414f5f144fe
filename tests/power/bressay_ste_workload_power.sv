// ==========================================================================
// bressay_ste_workload_power.sv  activity dump of the sustained workload
// ==========================================================================

`timescale 1ns/1ps

module bressay_ste_workload_power;

  bressay_ste_tb bench ();

  string  dump_file;
  realtime window_start;
  realtime window_end;

  // The dump opens two cycles ahead of the bench's measured window, and
  // the window itself is cut from the dump afterwards, since Verilator
  // ignores $dumpoff.
  initial begin
    if (!$value$plusargs("vcd=%s", dump_file)) dump_file = "workload.vcd";
    wait (bench.measure_from < (1 << 30));
    window_start = (real'(bench.measure_from) - 0.5) * bench.period_ns;
    window_end   = (real'(bench.measure_to) - 0.5) * bench.period_ns;
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    $display("POWER window_ns %0.3f %0.3f cycles %0d", window_start, window_end,
             bench.measure_to - bench.measure_from);
  end

endmodule
