// Runs of sustained work, reordered returns and the tag window.
module mxu_tb_traffic;
  import mxu_arch_pkg::*;
  import mxu_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // WORKLOAD
  // Each matrix operation reads an A register that a load has just filled,
  // while the load for four operations ahead streams in. All operand
  // registers are odd, which keeps the A read and the B read of one lane
  // command in different banks whenever the B reads run an odd number of
  // steps ahead, as they settle in this stream.
  localparam int WORK_OPS = 48;
  localparam int WINDOW_FROM = 8;

  localparam bit [8:0] MISALIGNED_LINES = 9'h1FF;

  bit holding;                     // first load's lines held back

  task automatic run_workload();
    int      a_regs [4];
    int      b_regs [2];
    longint  steps;
    longint  cycles;
    real     percent;
    realtime busy_start;
    realtime busy_end;
    realtime idle_start;
    a_regs = '{1, 3, 5, 7};
    b_regs = '{17, 19};
    foreach (b_regs[i])
      void'(bench::load(b_regs[i]));
    foreach (a_regs[i])
      void'(bench::load(a_regs[i]));
    bench::wait_idle();
    mma_cmpl.delete();
    mma_cmpl_ns.delete();

    for (int i = 0; i < WORK_OPS; i++) begin
      void'(bench::mma(8 + i % 8, a_regs[i % 4], b_regs[i % 2], i % 4, (i / 8) % 8, 1'b0, 15));
      void'(bench::load(a_regs[i % 4]));
    end
    bench::wait_idle();

    // THROUGHPUT
    steps = 16 * longint'(WORK_OPS - 1 - WINDOW_FROM);
    cycles = mma_cmpl[WORK_OPS - 1] - mma_cmpl[WINDOW_FROM];
    percent = 100.0 * real'(steps) / real'(cycles);
    busy_start = mma_cmpl_ns[WINDOW_FROM];
    busy_end = mma_cmpl_ns[WORK_OPS - 1];
    $display("FIGURE mac_throughput_pct %0.1f", percent);
    $display("workload: %0d steps in %0d cycles", steps, cycles);
    if (percent < 85.0)
      bench::fail($sformatf("sustained rate %0.1f%% of peak, below the specification's 85%%", percent));

    for (int v = 8; v < 16; v++)
      void'(bench::store(v));
    bench::wait_idle();

    // IDLE TAIL
    bench::wait_cycles(50);
    idle_start = $realtime;
    bench::wait_cycles(400);
    $display("FIGURE busy_start_ns %0.3f", busy_start);
    $display("FIGURE busy_end_ns %0.3f", busy_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
  endtask

  // CHAINED LATENCY
  // A single-step matrix operation waits for one held operand line. With
  // the block otherwise idle, its completion must be taken within 20 edges
  // of the line's transfer.
  task automatic chained_trial(input int which, input int bsel, input int cslot);
    bit [7:0] id;
    bit [5:0] tag;
    int       vd;
    vd = 20 + which;
    if (which == 2) begin
      tag = 6'(bench::tail_after_queued() + 6'(cslot));
      bench::hold_next(9'(1 << cslot));
      void'(bench::load(vd));
    end
    if (which == 0) begin
      tag = bench::tail_after_queued();
      bench::hold_next(9'd1);
    end
    void'(bench::load(12));
    if (which == 1) begin
      tag = 6'(bench::tail_after_queued() + 6'(2 * bsel));
      bench::hold_next(9'(1 << (2 * bsel)));
    end
    void'(bench::load(13));
    id = bench::mma(vd, 12, 13, bsel, cslot, which == 2, 0);
    bench::wait_dispatched();
    bench::wait_cycles(60);
    bench::release_all();
    bench::wait_idle();
    if (cmpl_cycle[id] - line_cycle[tag] > 20)
      bench::fail($sformatf("chained step completed %0d cycles after its operand line", cmpl_cycle[id] - line_cycle[tag]));
    $display("chained: operand %0d, completion %0d cycles after the line", which, cmpl_cycle[id] - line_cycle[tag]);
  endtask

  // WRITE BESIDE A CHAINED READ
  // A load line of register w arrives gap cycles after the A line that a
  // single-step operation on v waits for, behind gap - 1 lines of a third
  // load. One of the gaps has the line written on the edge that the old
  // destination is read. Register w differs from v in one bit, which puts
  // the written entry one address bit away from the read entry, and the
  // line is picked to share a bank with the read.
  task automatic write_beside_read(input int v, input int flip, input int cslot, input int gap);
    int       w;
    int       wline;
    int       read_bank;
    bit [5:0] a_tag;
    bit [5:0] w_tag;
    w = v ^ (1 << flip);
    read_bank = (2 * cslot + v) % 4;
    wline = 2 * (cslot / 2);
    if ((2 * wline + w) % 4 != read_bank)
      wline++;
    a_tag = bench::tail_after_queued();
    bench::hold_next(9'd1);
    void'(bench::load(30));
    bench::hold_next(9'((1 << (gap - 1)) - 1));
    void'(bench::load(27));
    w_tag = 6'(bench::tail_after_queued() + 6'(wline));
    bench::hold_next(9'(1 << wline));
    void'(bench::load(w));
    void'(bench::mma(v, 30, 31, 0, cslot, 1'b1, 0));
    bench::wait_dispatched();
    bench::wait_cycles(60);
    bench::release_all();
    bench::wait_idle();
    if (line_cycle[w_tag] - line_cycle[a_tag] != gap)
      $display("write beside read: v%0d line %0d came %0d cycles after the operand line, not %0d", w, wline,
               line_cycle[w_tag] - line_cycle[a_tag], gap);
  endtask

  // REORDERED RETURNS
  task automatic run_reorder();
    bit [5:0] stray;

    // reversed and random order inside each load
    order_mode = ORDER_REVERSE;
    for (int v = 0; v < 4; v++)
      void'(bench::load(v));
    order_mode = ORDER_RANDOM;
    interleave = 1;
    ld_gap_pct = 30;
    for (int v = 4; v < 10; v++)
      void'(bench::load(v));
    void'(bench::mma(14, 4, 5, 1, 3, 0, 15));
    void'(bench::load(4));
    void'(bench::mma(15, 4, 7, 2, 6, 0, 11));
    bench::wait_idle();

    // two misaligned loads interleaved line by line, then in reverse
    ld_gap_pct = 0;
    order_mode = ORDER_IN;
    void'(bench::load(10, 5));
    void'(bench::load(11, 33));
    bench::wait_idle();
    order_mode = ORDER_REVERSE;
    void'(bench::load(16, 63));
    void'(bench::load(17, 1));
    void'(bench::load(18, 0));
    void'(bench::mma(19, 16, 17, 0, 0, 0, 15));
    bench::wait_idle();

    // stray tags, far from the window
    stray = 6'(tail + 30);
    begin
      stray_t entry;
      entry.tag = stray;
      entry.data = bench::random_line();
      strays.push_back(entry);
      entry.tag = 6'(stray + 5);
      strays.push_back(entry);
    end
    bench::wait_idle();
    bench::ring_expect(REG_STATUS, bench::status_now(), "status after stray lines");
    if (!sticky_stray)
      bench::fail("stray lines were not taken");

    // random order under random gaps with matrix work chained behind
    order_mode = ORDER_RANDOM;
    ld_gap_pct = 20;
    for (int i = 0; i < 6; i++) begin
      void'(bench::load(24 + i % 3, i % 2 == 1 ? 0 : 1 + bench::below(63)));
      void'(bench::mma(27 + i % 2, 24 + i % 3, 25 + (i + 1) % 3, bench::below(4), bench::below(8), bench::chance(50), bench::below(16)));
    end
    bench::wait_idle();

    // chained bound, one trial for each operand
    interleave = 0;
    order_mode = ORDER_IN;
    ld_gap_pct = 0;
    chained_trial(0, 1, 2);
    chained_trial(1, 2, 5);
    chained_trial(2, 3, 7);

    // writes one address bit away from an old destination read
    void'(bench::load(8));
    void'(bench::load(13));
    void'(bench::load(31));
    for (int flip = 0; flip < 5; flip++)
      for (int gap = 1; gap < 4; gap++) begin
        write_beside_read(8, flip, flip, gap);
        write_beside_read(13, flip, flip, gap);
      end
    bench::store_all();
  endtask

  // FIRST LOAD HELD AT THE WRAP
  // The first load has offset 1 and its nine lines are held back while the
  // lines of the six loads after it arrive. No tag may be freed before the
  // first load's own lines are in. With six more loads of offset 1 the
  // window holds 63 tags and the eighth load needs 63 and 0 to 7 of the
  // first. Aligned loads can write their lines ahead of the first, and
  // leave 7 tags free.
  task automatic held_wrap(input int younger_offset);
    longint start;
    bench::hold_next(MISALIGNED_LINES);
    void'(bench::load(1, 1));
    for (int v = 2; v < 8; v++)
      void'(bench::load(v, younger_offset));
    void'(bench::load(8, 1));
    while (queued_uops.size() > 0)
      bench::wait_cycles(1);
    start = cycle;
    holding = 1;
    fork
      while (holding) begin
        @(clk_tick);
        if (holding && (inflight.size() != 7 || !offering)) begin
          bench::fail($sformatf("first load held: %0d loads accepted, the eighth %s", inflight.size(),
                         offering ? "waits" : "taken"));
          break;
        end
      end
    join_none
    bench::wait_cycles(100);
    if (pool.size() != 1)
      bench::fail($sformatf("first load held: %0d loads still owe lines", pool.size()));
    bench::ring_expect(REG_STATUS, bench::status_now(), "status with the first load held");
    while (cycle - start < 200)
      bench::wait_cycles(1);
    holding = 0;
    bench::release_all();
    bench::wait_idle();
    for (int v = 1; v < 9; v++)
      void'(bench::store(v));
    bench::wait_idle();
    $display("held wrap: younger offset %0d, all loads done %0d cycles after the hold began", younger_offset, cycle - start);
  endtask

  // TAG WINDOW
  task automatic run_window();
    held_wrap(1);
    held_wrap(0);

    // seven misaligned loads leave one tag, so the eighth waits
    ld_pause = 1;
    for (int v = 0; v < 7; v++)
      void'(bench::load(v, 1 + 9 * v));
    void'(bench::load(7, 50));
    bench::wait_cycles(100);
    if (inflight.size() != 7 || !offering)
      bench::fail($sformatf("window full: %0d loads accepted, the eighth %s", inflight.size(),
                     offering ? "waits" : "was not offered"));
    bench::ring_expect(REG_STATUS, bench::status_now(), "status with a full window");
    ld_pause = 0;
    bench::wait_idle();

    // seven aligned loads leave eight tags, still too few
    ld_pause = 1;
    for (int v = 8; v < 15; v++)
      void'(bench::load(v));
    void'(bench::load(15));
    bench::wait_cycles(60);
    if (inflight.size() != 7)
      bench::fail($sformatf("eight free tags: %0d loads accepted", inflight.size()));
    bench::ring_expect(REG_STATUS, bench::status_now(), "status with eight free tags");
    ld_pause = 0;
    bench::wait_idle();

    // the queue fills at eight micro-ops waiting for completion
    cmpl_hold = 1;
    for (int i = 0; i < 10; i++)
      void'(bench::store(i));
    bench::wait_cycles(300);
    if (inflight.size() != QUEUE_SIZE)
      bench::fail($sformatf("queue full: %0d micro-ops accepted", inflight.size()));
    bench::ring_expect(REG_STATUS, bench::status_now(), "status with a full queue");
    cmpl_hold = 0;
    bench::wait_idle();

    // the window wraps several times, with random order and interleave
    order_mode = ORDER_RANDOM;
    interleave = 1;
    ld_gap_pct = 15;
    for (int i = 0; i < 48; i++) begin
      void'(bench::load(16 + i % 12, bench::chance(50) ? 0 : 1 + bench::below(63)));
      if (i % 4 == 3)
        void'(bench::mma(28 + i % 4, 16 + bench::below(12), 16 + bench::below(12), bench::below(4), bench::below(8), bench::chance(50), bench::below(16)));
    end
    bench::wait_idle();
    bench::store_all();
  endtask

endmodule
