// Completion and store sink with random and long stalls.
module mxu_tb_sink
  import mxu_tb_pkg::*;
(
  input  logic clk,
  output logic cmpl_ready,
  output logic st_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    bit level;
    int left;
  } stall_t;

  stall_t cmpl_stall;
  stall_t st_stall;

  initial begin
    cmpl_ready = 0;
    st_ready = 0;
    cmpl_stall = '{level: 1, left: 0};
    st_stall = '{level: 1, left: 0};
  end

  // Mode 1 flips a coin each cycle. Mode 2 alternates runs of ready and of
  // stall, some stalls up to 400 cycles, long enough to fill the queue.
  function automatic bit next_ready(input int mode, inout stall_t stall);
    if (mode == 0)
      return 1;
    if (mode == 1)
      return bench::chance(60);
    if (stall.left == 0) begin
      stall.level = !stall.level;
      if (stall.level)
        stall.left = 1 + bench::below(40);
      else
        stall.left = bench::chance(20) ? 100 + bench::below(300) : 1 + bench::below(12);
    end
    stall.left--;
    return stall.level;
  endfunction

  always @(negedge clk) begin
    cmpl_ready = !cmpl_hold && next_ready(cmpl_stall_mode, cmpl_stall);
    st_ready = !st_hold && next_ready(st_stall_mode, st_stall);
  end

endmodule
