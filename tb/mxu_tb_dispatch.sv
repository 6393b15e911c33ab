// Dispatch driver for the waiting micro-ops.
module mxu_tb_dispatch
  import mxu_arch_pkg::*;
  import mxu_tb_pkg::*;
(
  input  logic        clk,
  output logic        disp_valid,
  output logic [95:0] disp_uop
);

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    disp_valid = 0;
    disp_uop = '0;
  end

  always @(negedge clk) begin
    // a reset drops the micro-op on offer
    if (clk_reset && dispatch_hold)
      offering = 0;

    if (!offering && !dispatch_hold && queued_uops.size() > 0 && !bench::chance(disp_gap_pct)) begin
      offer = queued_uops.pop_front();
      if (offer.uop[2:0] == OP_VLOAD && !offer.keep_tag)
        offer.uop[21:16] = tail;
      offering = 1;
      disp_uop = offer.uop;
    end else if (!offering) begin
      disp_uop = bench::random_filler();
    end
    disp_valid = offering;
  end

endmodule
