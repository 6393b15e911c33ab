// Workload run of the testbench with a waveform dump of the design for power analysis.
module power_trace;

  timeunit 1ns;
  timeprecision 1ps;

  string vcd_file;

  mxu_tb bench ();

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file))
      vcd_file = "power.vcd";
    $dumpfile(vcd_file);
    $dumpvars(0, bench.dut);
  end

endmodule
