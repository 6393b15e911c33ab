// Runs of register hazards, stalls, bank conflicts, errors and random traffic.
module mxu_tb_ordering;
  import mxu_arch_pkg::*;
  import mxu_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [8:0] ALIGNED_LINES    = 9'h0FF;
  localparam bit [8:0] MISALIGNED_LINES = 9'h1FF;

  // HAZARDS
  task automatic run_hazards();
    bit [7:0] store_id;
    bit [7:0] load_id;
    for (int v = 0; v < 4; v++)
      void'(bench::load(v));

    // back-to-back accumulation into one destination line
    void'(bench::mma(8, 0, 1, 0, 2, 0, 15));
    for (int i = 0; i < 4; i++)
      void'(bench::mma(8, 2, 3, i, 2, 1, 15));
    for (int i = 0; i < 6; i++)
      void'(bench::mma(9, 0, 1, i % 4, 4, 1, i % 2));
    void'(bench::store(8));
    void'(bench::store(9));
    bench::wait_idle();

    // B operand from the previous result
    // The second operation's B reads wait for the first one's single step.
    // Its A steps must not go out ahead of their own B reads, or every lane
    // stops with a step that waits for a B group queued behind it.
    void'(bench::mma(8, 0, 1, 0, 0, 0, 0));
    void'(bench::mma(9, 2, 8, 0, 0, 0, 1));
    void'(bench::store(9));
    bench::wait_idle();

    // a matrix operation, then a store and a load of its destination
    void'(bench::mma(10, 0, 1, 1, 5, 1, 7));
    void'(bench::store(10));
    void'(bench::load(10));
    void'(bench::store(10));
    void'(bench::mma(10, 10, 1, 0, 0, 1, 3));
    void'(bench::mma(11, 2, 11, 1, 1, 0, 15));
    void'(bench::mma(12, 3, 2, 3, 6, 0, 15));
    void'(bench::load(12, 17));
    void'(bench::store(10));
    void'(bench::store(11));
    void'(bench::store(12));
    bench::wait_idle();

    // a store, then a load into its register, with st_ready held low
    st_hold = 1;
    store_id = bench::store(1);
    load_id = bench::load(1);
    void'(bench::store(1));
    bench::wait_cycles(300);
    if (cmpl_cycle[load_id] >= 0 || cmpl_cycle[store_id] >= 0)
      bench::fail("store or younger load completed with st_ready low");
    st_hold = 0;
    bench::wait_idle();

    // two loads into one register, the younger's lines first
    bench::hold_next(MISALIGNED_LINES);
    void'(bench::load(6, 7));
    void'(bench::load(6));
    void'(bench::store(6));
    bench::wait_cycles(100);
    bench::release_all();
    bench::wait_idle();

    // An older load feeds a matrix operation, a younger load overwrites the
    // operation's destination, and the younger load's lines arrive first.
    bench::hold_next(ALIGNED_LINES);
    void'(bench::load(20));
    void'(bench::mma(21, 20, 3, 0, 3, 0, 15));
    void'(bench::store(21));
    void'(bench::load(21, 9));
    void'(bench::store(21));
    bench::wait_cycles(150);
    bench::release_all();
    bench::wait_idle();

    // the same with acc, the operation's destination also its operand
    bench::hold_next(MISALIGNED_LINES);
    void'(bench::load(22, 40));
    void'(bench::mma(22, 22, 2, 1, 7, 1, 15));
    void'(bench::load(22));
    void'(bench::mma(23, 22, 22, 2, 0, 1, 5));
    bench::wait_cycles(120);
    bench::release_all();
    bench::wait_idle();

    // reads still queued in the lanes when a load of their register comes
    for (int v = 27; v < 32; v += 2)
      void'(bench::load(v));
    for (int trial = 0; trial < 128; trial++)
      reads_before_load(trial);
    bench::wait_idle();

    // each kind of work alone after the lanes' clocks have stopped, and
    // again after 1 to 6 idle cycles
    work_after_idle(40);
    for (int gap = 6; gap > 0; gap--)
      work_after_idle(gap);
    bench::store_all();
  endtask

  // READS BEFORE A LOAD
  // Four short operations write lines 0 and 2 of v16 and v20, all in banks
  // 0 and 1, and take turns in the two accumulator buffers. A fifth reads v
  // and waits in the lanes behind them, a sixth follows, and then a load
  // into v whose lines come at once. Two more loads then send their lines in
  // banks 0 and 1 first, which delays the writebacks. The lines of v must
  // wait in the return buffer until every lane has read v, as the fifth
  // result shows. Illegal micro-ops and random lengths move the fifth
  // operation through every queue entry and command number.
  task automatic reads_before_load(input int trial);
    int        v;
    int        registers [2];
    bit [63:0] late;
    v = 27 + 2 * (trial % 2);
    registers = '{22, 24};
    for (int i = 0; i < trial % 4; i++)
      void'(bench::illegal(0));
    for (int i = 0; i < 4; i++)
      void'(bench::mma(16 + 4 * (i % 2), 1, 3, i % 4, 2 * (i / 2), 1'b0, bench::below(2)));
    void'(bench::mma(18, v, 31, bench::below(4), bench::below(8), 1'b0, 0));
    void'(bench::mma(17, 1, 3, bench::below(4), bench::below(8), 1'b0, bench::below(2)));
    void'(bench::load(v));
    late = '0;
    foreach (registers[i]) begin
      bit [5:0] base;
      base = bench::tail_after_queued();
      for (int line = 0; line < 8; line++)
        if ((2 * line + registers[i]) % 4 != 0)
          late[6'(base + 6'(line))] = 1;
      bench::hold_next(ALIGNED_LINES);
      void'(bench::load(registers[i]));
    end
    bench::wait_dispatched();
    interleave = 1;
    bench::wait_cycles(trial / 4 % 3);
    held = late;
    bench::wait_cycles(20);
    bench::release_all();
    bench::wait_idle();
    interleave = 0;
    void'(bench::store(18));
    bench::wait_idle();
  endtask

  // WORK AFTER IDLE
  // A store, a load, a matrix operation on the loaded register and a store
  // of its result, each offered gap cycles after the block is idle. The
  // lanes' clocks stop a few cycles after the last micro-op leaves them,
  // and each micro-op here must start them again in time.
  task automatic work_after_idle(input int gap);
    for (int step = 0; step < 4; step++) begin
      bench::wait_idle();
      bench::wait_cycles(gap);
      case (step)
        0: void'(bench::store(2));
        1: void'(bench::load(24));
        2: void'(bench::mma(25, 24, 3, gap % 4, gap % 8, 1'b0, 3));
        default: void'(bench::store(25));
      endcase
    end
    bench::wait_idle();
  endtask

  // STALLS
  task automatic run_stalls();
    cmpl_stall_mode = 2;
    st_stall_mode = 2;
    disp_gap_pct = 20;
    ld_gap_pct = 20;
    for (int v = 0; v < 16; v++)
      void'(bench::load(v, bench::chance(50) ? 0 : 1 + bench::below(63)));

    // st_ready low while stores fill the queue, completions taken meanwhile
    // so that only the stuck stores remain
    st_hold = 1;
    cmpl_stall_mode = 0;
    for (int v = 0; v < 10; v++)
      void'(bench::store(v));
    bench::wait_cycles(400);
    if (inflight.size() != QUEUE_SIZE)
      bench::fail($sformatf("%0d micro-ops accepted with st_ready held low", inflight.size()));
    st_hold = 0;
    cmpl_stall_mode = 2;

    // cmpl_ready low while matrix operations fill the queue
    cmpl_hold = 1;
    for (int i = 0; i < 10; i++)
      void'(bench::mma(16 + i % 4, i % 8, 8 + i % 8, i % 4, i % 8, i >= 4, 15));
    bench::wait_cycles(500);
    if (inflight.size() != QUEUE_SIZE)
      bench::fail($sformatf("%0d micro-ops accepted with cmpl_ready held low", inflight.size()));
    cmpl_hold = 0;

    random_traffic(80, 20);
    bench::store_all();
  endtask

  // BANK CONFLICTS
  // With vs1 equal to vs2, or both of one parity, the A read of a step and
  // the B read of a later step fall in one bank of the lane that holds B,
  // which then loses cycles against the others. The first step's old
  // destination read meets the A read when 2 cslot + vd = vs1 modulo 4.
  task automatic run_conflict();
    for (int v = 0; v < 8; v++)
      void'(bench::load(v, v % 3 == 0 ? 0 : 8 * v + 3));
    for (int i = 0; i < 16; i++) begin
      int vs1;
      int vs2;
      vs1 = i % 8;
      vs2 = (i < 8) ? vs1 : (vs1 + 2 * (i % 3)) % 8;
      void'(bench::mma(8 + i % 4, vs1, vs2, i % 4, i % 8, 1'b0, 15));
    end
    for (int i = 0; i < 8; i++) begin
      int vd;
      int cslot;
      vd = 12 + i % 4;
      cslot = i;
      void'(bench::mma(vd, (2 * cslot + vd) % 4, (2 * cslot + vd) % 4 + 4, i % 4, cslot, 1'b1, 15));
    end
    for (int i = 0; i < 8; i++)
      void'(bench::mma(16, 1, 1, i % 4, 3, 1'b1, i));
    bench::wait_idle();

    // the same stream with every register moved 0 to 3 banks on
    for (int v = 1; v < 31; v++)
      if (v != 18 && v != 19)
        void'(bench::load(v));
    begin
      longint first;
      longint taken;
      for (int shift = 0; shift < 4; shift++) begin
        rotated_stream(shift, taken);
        $display("rotated stream: registers %0d on, %0d cycles", shift, taken);
        if (shift == 0)
          first = taken;
        else if (taken != first)
          bench::fail($sformatf("stream with registers %0d on took %0d cycles, unmoved %0d", shift, taken, first));
      end
    end
    bench::store_all();
  endtask

  // ROTATED PLACEMENT
  // Adding the same number to every register moves each element group that
  // many banks on, so the reads of each command meet in a bank exactly as
  // before and the stream loses the same cycles. Each operation uses acc,
  // with its old destination beside the A read of the first step.
  task automatic rotated_stream(input int shift, output longint taken);
    longint start;
    bench::wait_idle();
    start = cycle;
    for (int i = 0; i < 8; i++) begin
      int vd;
      int vs1;
      int cslot;
      vd = 20 + i;
      vs1 = 1 + 2 * (i % 4);
      cslot = i;
      if ((2 * cslot + vd) % 4 == vs1 % 4 || (2 * cslot + vd + 1) % 4 == vs1 % 4)
        cslot = (i + 1) % 8;
      void'(bench::mma(vd + shift, vs1 + shift, 12 + 2 * (i % 2) + shift, i % 4, cslot, 1'b1, 15));
    end
    bench::wait_idle();
    taken = mma_cmpl[mma_cmpl.size() - 1] - start;
  endtask

  // ERRORS
  task automatic run_errors();
    void'(bench::load(0));
    void'(bench::illegal(0));
    void'(bench::load_bad_tag(1, 1));
    void'(bench::load(1, 5));
    for (int opcode = 4; opcode < 8; opcode++)
      void'(bench::illegal(opcode));
    void'(bench::load_bad_tag(2, 9));
    void'(bench::load_bad_tag(2, 63, 30));
    void'(bench::load_bad_tag(3, 32));
    void'(bench::load(2));
    void'(bench::mma(3, 0, 1, 1, 3, 0, 15));
    void'(bench::illegal(0));
    void'(bench::store(3));
    void'(bench::store(2));
    bench::wait_idle();
    bench::ring_expect(REG_STATUS, bench::status_now(), "status after errors");
    if (!(sticky_illegal && sticky_mismatch))
      bench::fail("error micro-ops not seen by the model");

    // clearing the sticky bits, then each bit alone
    bench::ring_write(REG_CONTROL, 32'h4);
    sticky_illegal = 0;
    sticky_mismatch = 0;
    bench::ring_expect(REG_STATUS, bench::status_now(), "status cleared");
    void'(bench::illegal(6));
    bench::wait_idle();
    bench::ring_expect(REG_STATUS, bench::status_now(), "status after an illegal op");
    bench::ring_write(REG_CONTROL, 32'h4);
    sticky_illegal = 0;
    void'(bench::load_bad_tag(4, 17));
    bench::wait_idle();
    bench::ring_expect(REG_STATUS, bench::status_now(), "status after a tag mismatch");
    bench::ring_write(REG_CONTROL, 32'h4);
    sticky_mismatch = 0;

    // errors between loads whose lines are still coming
    order_mode = ORDER_RANDOM;
    ld_gap_pct = 40;
    for (int i = 0; i < 12; i++) begin
      void'(bench::load(8 + i % 6, i % 3 == 0 ? 0 : 1 + bench::below(63)));
      if (i % 2 == 0)
        void'(bench::illegal(bench::chance(50) ? 0 : 4 + bench::below(4)));
      else
        void'(bench::load_bad_tag(8 + i % 6, 1 + bench::below(63), bench::below(64)));
    end
    bench::wait_idle();
    bench::ring_expect(REG_STATUS, bench::status_now(), "status after mixed errors");
    bench::store_all();
  endtask

  // RANDOM TRAFFIC
  task automatic random_traffic(input int count, input int error_pct);
    for (int i = 0; i < count; i++) begin
      int pick;
      pick = bench::below(100);
      if (pick < 30)
        void'(bench::load(bench::below(24), bench::chance(50) ? 0 : 1 + bench::below(63)));
      else if (pick < 45)
        void'(bench::store(bench::below(32)));
      else if (pick < 100 - error_pct / 2)
        void'(bench::mma(bench::below(28), bench::below(24), bench::below(24), bench::below(4), bench::below(8), bench::chance(50), bench::below(16)));
      else if (bench::chance(50))
        void'(bench::illegal(bench::chance(50) ? 0 : 4 + bench::below(4)));
      else
        void'(bench::load_bad_tag(bench::below(24), 1 + bench::below(63), bench::chance(50) ? 0 : bench::below(64)));
    end
  endtask

  task automatic run_random();
    cmpl_stall_mode = bench::below(3);
    st_stall_mode = bench::below(3);
    disp_gap_pct = bench::below(40);
    ld_gap_pct = bench::below(40);
    order_mode = bench::below(3);
    interleave = bench::chance(50);
    for (int v = 0; v < 24; v++)
      void'(bench::load(v, bench::chance(50) ? 0 : 1 + bench::below(63)));
    random_traffic(150, 6);
    bench::store_all();
  endtask

endmodule
