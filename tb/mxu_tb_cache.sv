// Cache model that returns load lines by tag in a chosen order.
module mxu_tb_cache
  import mxu_tb_pkg::*;
(
  input  logic         clk,
  output logic         ld_valid,
  output logic [5:0]   ld_tag,
  output logic [511:0] ld_data
);

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    ld_valid = 0;
    ld_tag = '0;
    ld_data = '0;
  end

  always @(negedge clk) begin
    bit [5:0]   tag;
    bit [511:0] data;
    // a reset drops the line on offer
    if (clk_reset && dispatch_hold)
      line_offering = 0;

    if (!line_offering && !(clk_reset && dispatch_hold) && !bench::chance(ld_gap_pct) && bench::next_line(tag, data)) begin
      line_offering = 1;
      ld_tag = tag;
      ld_data = data;
    end else if (!line_offering) begin
      ld_tag = 6'(bench::rand32());
      ld_data = bench::random_line();
    end
    ld_valid = line_offering;
  end

endmodule
