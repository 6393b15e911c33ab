// Bank write arbitration between the load port and the accumulator writeback.
module mxu_lane_wrarb (
  // Clock and reset serve the revision that counts lost writeback cycles.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       clk,
  input  logic       rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       load_request,
  input  logic [3:0] load_banks,         // both banks of the oldest load line
  input  logic [3:0] writeback_request,  // one bit a bank
  output logic       load_grant,         // the whole line, both banks
  output logic [3:0] writeback_grant
);

  // The load always wins.
  assign load_grant      = load_request;
  assign writeback_grant = writeback_request & ~({4{load_request}} & load_banks);

endmodule
