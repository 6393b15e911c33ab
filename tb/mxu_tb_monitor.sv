// Port monitor that feeds every transfer to the model and checks the port rules.
module mxu_tb_monitor
  import mxu_arch_pkg::*;
  import mxu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         disp_valid,
  input  logic [95:0]  disp_uop,
  input  logic         disp_ready,
  input  logic         cmpl_valid,
  input  logic [15:0]  cmpl_data,
  input  logic         cmpl_ready,
  input  logic         ld_valid,
  input  logic [5:0]   ld_tag,
  input  logic         ld_ready,
  input  logic         st_valid,
  input  logic [511:0] st_data,
  input  logic         st_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  int         low_edges;       // consecutive edges with rst_n low
  int         since_rise;      // edges since rst_n was last seen rising
  bit         disp_up_seen;
  bit         ld_up_seen;
  int         ready_due;       // edges in a row on which dispatch must be possible
  bit         cmpl_waiting;
  bit [15:0]  cmpl_last;
  bit         st_waiting;
  bit [511:0] st_last;

  bit         verbose;         // +verbose prints every transfer

  initial begin
    verbose = $test$plusargs("verbose");
    low_edges = 0;
    since_rise = 1000;
    disp_up_seen = 1;
    ld_up_seen = 1;
    ready_due = 0;
    cmpl_waiting = 0;
    st_waiting = 0;
  end

  always @(posedge clk) begin
    bit settled;
    settled = checking && rst_n && low_edges == 0 && !clk_reset;

    // IN RESET
    // The domain is in reset 6 cycles after rst_n falls, so from the 7th
    // sampled edge every port is closed, until the edge after rst_n rises.
    if (checking && low_edges >= 6) begin
      if (disp_ready || ld_ready)
        bench::fail($sformatf("in reset: disp_ready %b ld_ready %b", disp_ready, ld_ready));
      if (cmpl_valid || st_valid)
        bench::fail($sformatf("in reset: cmpl_valid %b st_valid %b", cmpl_valid, st_valid));
    end

    // LEAVING RESET
    // The domain leaves reset at most 6 cycles after rst_n rises and opens
    // both ports as it does, so both are seen high by the 7th edge after the rise.
    if (since_rise <= 6) begin
      disp_up_seen |= disp_ready;
      ld_up_seen |= ld_ready;
      if (since_rise == 6 && checking && !(disp_up_seen && ld_up_seen))
        bench::fail($sformatf("ports still closed 6 cycles after reset: disp_ready seen %b ld_ready seen %b", disp_up_seen,
                       ld_up_seen));
    end

    // SENDER RULES
    // Once up, valid and data hold until taken, unless a reset intervenes.
    if (settled) begin
      if (cmpl_waiting && (!cmpl_valid || cmpl_data !== cmpl_last))
        bench::fail($sformatf("completion %04h withdrawn or changed to %b/%04h before it was taken", cmpl_last, cmpl_valid,
                       cmpl_data));
      if (st_waiting && (!st_valid || st_data !== st_last))
        bench::fail("store beat withdrawn or changed before it was taken");
    end
    cmpl_waiting = cmpl_valid && !cmpl_ready;
    cmpl_last = cmpl_data;
    st_waiting = st_valid && !st_ready;
    st_last = st_data;

    // DISPATCH READY
    // Ready high only with room in the queue and at least 9 free tags, by
    // the most generous count the ports allow. Ready must be high once the
    // least generous count has allowed a dispatch for three edges.
    if (settled && disp_ready) begin
      if (inflight.size() >= QUEUE_SIZE)
        bench::fail($sformatf("disp_ready with %0d micro-ops waiting for completion", inflight.size()));
      if (bench::free_tags_early() < LOAD_TAGS_MAX)
        bench::fail($sformatf("disp_ready with at most %0d free tags", bench::free_tags_early()));
    end
    if (settled && since_rise > 12 && inflight.size() < QUEUE_SIZE && bench::free_tags_late() >= LOAD_TAGS_MAX)
      ready_due++;
    else
      ready_due = 0;
    if (ready_due > 3 && !disp_ready)
      bench::fail($sformatf("disp_ready low with %0d in flight and %0d free tags", inflight.size(), bench::free_tags_late()));

    // TRANSFERS
    if (verbose && checking)
      $display("cycle %0d: disp %b%b %h ld %b%b %0d cmpl %b%b %04h st %b%b in flight %0d", cycle, disp_valid, disp_ready,
               disp_uop[35:0], ld_valid, ld_ready, ld_tag, cmpl_valid, cmpl_ready, cmpl_data, st_valid, st_ready,
               inflight.size());
    if (checking && disp_valid && disp_ready) begin
      if (!offering || disp_uop !== offer.uop)
        bench::fail("bench dispatch out of step");
      bench::accept(offer);
      offering = 0;
    end
    if (checking && ld_valid && ld_ready) begin
      bench::line_taken(ld_tag);
      line_offering = 0;
    end
    if (checking && cmpl_valid && cmpl_ready)
      bench::completion_taken(cmpl_data);
    if (checking && st_valid && st_ready)
      bench::beat_taken(st_data);

    // RESET COUNTS
    if (!rst_n) begin
      low_edges++;
    end else begin
      if (low_edges > 0) begin
        since_rise = 0;
        disp_up_seen = 0;
        ld_up_seen = 0;
      end
      low_edges = 0;
    end
    if (since_rise < 1000)
      since_rise++;

    cycle++;
    ->clk_tick;
  end

endmodule
