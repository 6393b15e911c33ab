// Scan shift run: one pattern word a cycle into every chain at once, every output word printed.
module scan_shift_tb #(
  parameter int CHAINS = 4,
  parameter int CYCLES = 1024
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_PERIOD_NS = 5.0;   // shift at 100 MHz

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;           // a net, so that two drivers show as x
  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;

  // scan_dut is written for each netlist: scan_en high, resets inactive,
  // every clock on clk and every other input at 0.
  scan_dut u_dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(HALF_PERIOD_NS) clk = ~clk;

  // SHIFT
  // The word for cycle t is applied before its rising edge and the outputs
  // are read 1 ns after it, so a chain of n flops shows word t + 1 - n.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $display("SCAN ERROR no +pattern file");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      scan_in = pattern[cycle];
      @(posedge clk);
      #1;
      $display("SCAN %0d %b", cycle, scan_out);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
