// Register ring run.
module mxu_tb_regs;
  import mxu_arch_pkg::*;
  import mxu_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // COUNTERS
  typedef struct {
    longint steps;
    longint lines;
    longint beats;
    longint cmpl;
  } counts_t;

  function automatic counts_t counts_now();
    counts_t counts;
    counts.steps = count_steps;
    counts.lines = count_lines;
    counts.beats = count_beats;
    counts.cmpl = count_cmpl;
    return counts;
  endfunction

  task automatic expect_counters(input counts_t from, input counts_t to, input string what);
    bench::ring_expect(REG_MMA_STEPS, 32'(to.steps - from.steps), what);
    bench::ring_expect(REG_LOAD_LINES, 32'(to.lines - from.lines), what);
    bench::ring_expect(REG_STORE_BEATS, 32'(to.beats - from.beats), what);
    bench::ring_expect(REG_COMPLETIONS, 32'(to.cmpl - from.cmpl), what);
  endtask

  // Called with the window empty. The loads take 51 tags from the tail, so
  // the stray tag 60 beyond it is never owned.
  function automatic void some_traffic();
    stray_t entry;
    entry.tag = 6'(tail + 60);
    entry.data = bench::random_line();
    strays.push_back(entry);
    for (int v = 0; v < 6; v++)
      void'(bench::load(v, v % 2 == 1 ? 0 : 11 * v + 1));
    for (int i = 0; i < 5; i++)
      void'(bench::mma(8 + i, i, 5 - i, i % 4, i, i % 2 == 1, 3 * i));
    void'(bench::store(8));
    void'(bench::store(2));
    void'(bench::illegal(5));
  endfunction

  task automatic check_counters();
    counts_t   from;
    counts_t   to;
    longint    request_on;
    longint    answer_on;
    longint    request_off;
    longint    answer_off;
    bit [31:0] cycles;
    bit [31:0] again;

    // clear with counting off
    bench::ring_write(REG_CONTROL, 32'h2);
    for (int address = 3; address < 8; address++)
      bench::ring_expect(4'(address), 32'h0, "counter after clear");

    // count over some traffic
    from = counts_now();
    request_on = cycle;
    bench::ring_write(REG_CONTROL, 32'h1);
    answer_on = cycle;
    some_traffic();
    bench::wait_idle();
    request_off = cycle;
    bench::ring_write(REG_CONTROL, 32'h0);
    answer_off = cycle;
    to = counts_now();
    expect_counters(from, to, "counter over traffic");
    bench::ring_read(REG_CYCLES, cycles);
    if (longint'(cycles) < request_off - answer_on - 2 || longint'(cycles) > answer_off - request_on + 2)
      bench::fail($sformatf("CYCLES %0d outside %0d to %0d", cycles, request_off - answer_on, answer_off - request_on));

    // counting off: traffic leaves every counter alone
    some_traffic();
    bench::wait_idle();
    expect_counters(from, to, "counter while counting is off");
    bench::ring_expect(REG_CYCLES, cycles, "CYCLES while counting is off");

    // writes to counters are ignored
    bench::ring_write(REG_MMA_STEPS, 32'h1234);
    bench::ring_write(REG_CYCLES, 32'h0);
    expect_counters(from, to, "counter after a write");
    bench::ring_expect(REG_CYCLES, cycles, "CYCLES after a write");

    // clear while counting
    request_on = cycle;
    bench::ring_write(REG_CONTROL, 32'h3);
    answer_on = cycle;
    bench::ring_expect(REG_CONTROL, 32'h1, "control reads back count_en alone");
    bench::ring_expect(REG_MMA_STEPS, 32'h0, "MMA_STEPS after clear");
    request_off = cycle;
    bench::ring_read(REG_CYCLES, again);
    answer_off = cycle;
    if (longint'(again) < request_off - answer_on - 2 || longint'(again) > answer_off - request_on + 2)
      bench::fail($sformatf("CYCLES %0d after a clear outside %0d to %0d", again, request_off - answer_on,
                            answer_off - request_on));
    bench::ring_write(REG_CONTROL, 32'h0);
  endtask

  // STATUS
  task automatic check_status();
    stray_t entry;
    bench::ring_expect(REG_STATUS, bench::status_now(), "status when idle");
    bench::ring_write(REG_STATUS, 32'hFFFF_FFFF);
    bench::ring_expect(REG_STATUS, bench::status_now(), "status after a write");

    // queue occupancy and free tags with work held in the block
    ld_pause = 1;
    cmpl_hold = 1;
    void'(bench::load(20));
    void'(bench::load(21, 30));
    void'(bench::load(22));
    void'(bench::store(3));
    bench::wait_dispatched();
    bench::wait_cycles(40);
    bench::ring_expect(REG_STATUS, bench::status_now(), "status with work held");
    ld_pause = 0;
    cmpl_hold = 0;
    bench::wait_idle();

    // each sticky bit, then clear_status
    void'(bench::illegal(0));
    bench::wait_idle();
    bench::ring_expect(REG_STATUS, bench::status_now(), "status after an illegal op");
    void'(bench::load_bad_tag(4, 5));
    bench::wait_idle();
    bench::ring_expect(REG_STATUS, bench::status_now(), "status after a tag mismatch");
    entry.tag = 6'(tail + 33);
    entry.data = bench::random_line();
    strays.push_back(entry);
    bench::wait_idle();
    bench::ring_expect(REG_STATUS, bench::status_now(), "status after a stray line");
    bench::ring_write(REG_CONTROL, 32'h5);
    sticky_illegal = 0;
    sticky_mismatch = 0;
    sticky_stray = 0;
    bench::ring_expect(REG_STATUS, bench::status_now(), "status after clear_status");
    bench::ring_expect(REG_CONTROL, 32'h1, "control after clear_status");
    bench::ring_write(REG_CONTROL, 32'h0);
  endtask

  // RING PROTOCOL
  task automatic check_busy();
    slot_t     slot;
    bit [2:0]  first;
    bench::wait_ring_cycles(6);
    ring_replies.delete();
    slot.valid = 1;
    ring_txn++;
    first = ring_txn;
    slot.packet = ring_packet(RING_READ, 6'd0, ring_txn, REG_ID, 32'h0);
    ring_tx.push_back(slot);
    ring_txn++;
    slot.packet = ring_packet(RING_WRITE, 6'd0, ring_txn, REG_CONTROL, 32'h1);
    ring_tx.push_back(slot);
    bench::wait_ring_cycles(24);
    if (ring_replies.size() != 2)
      bench::fail($sformatf("two requests in a row: %0d answers", ring_replies.size()));
    else if (ring_replies[0].packet != ring_packet(RING_ERROR, 6'd0, 3'(first + 1), REG_CONTROL, ERROR_BUSY)
             || ring_replies[1].packet != ring_packet(RING_DATA, 6'd0, first, REG_ID, ID_VALUE))
      bench::fail($sformatf("two requests in a row answered %012h then %012h", ring_replies[0].packet,
                     ring_replies[1].packet));
    bench::ring_expect(REG_CONTROL, 32'h0, "control after a refused write");
  endtask

  // Every hop count and kind passes, in every slot for a while.
  task automatic check_forwarding();
    slot_t slot;
    slot.valid = 1;
    for (int hops = 1; hops < 64; hops++) begin
      slot.packet = ring_packet(3'(hops % 2), 6'(hops), 3'(hops), 4'(hops), bench::rand32());
      ring_tx.push_back(slot);
    end
    for (int kind = 2; kind < 8; kind++)
      for (int i = 0; i < 4; i++) begin
        slot.packet = ring_packet(3'(kind), 6'(i == 0 ? 0 : bench::below(64)), 3'(i), 4'(bench::below(16)), bench::rand32());
        ring_tx.push_back(slot);
      end
    while (ring_tx.size() > 0)
      bench::wait_ring_cycles(1);
    bench::wait_ring_cycles(2);
  endtask

  // error code 1 while clk is in reset, with ring traffic passing
  task automatic check_in_reset();
    realtime   fell;
    bit [47:0] answer;
    ring_background_pct = 40;
    bench::enter_rst(0, fell);
    bench::wait_ring_cycles(6);
    bench::ring_access(RING_READ, REG_ID, 32'h0, answer);
    if (answer[47:45] != RING_ERROR || answer[31:0] != ERROR_IN_RESET)
      bench::fail($sformatf("read in clk reset answered %012h", answer));
    bench::ring_access(RING_WRITE, REG_CONTROL, 32'h1, answer);
    if (answer[47:45] != RING_ERROR || answer[31:0] != ERROR_IN_RESET)
      bench::fail($sformatf("write in clk reset answered %012h", answer));
    bench::leave_rst(0, fell, 64.0 * period_ns);
    bench::wait_ring_cycles(8);
    ring_background_pct = 0;
    bench::ring_expect(REG_CONTROL, 32'h0, "control after a write refused in reset");
  endtask

  task automatic run_ring();
    bench::ring_expect(REG_ID, ID_VALUE, "ID");
    bench::ring_write(REG_ID, 32'h0);
    bench::ring_expect(REG_ID, ID_VALUE, "ID after a write");
    bench::ring_expect(REG_CONTROL, 32'h0, "control after reset");
    bench::ring_write(REG_CONTROL, 32'h1);
    bench::ring_expect(REG_CONTROL, 32'h1, "control");
    bench::ring_write(REG_CONTROL, 32'hFFFF_FFF8);
    bench::ring_expect(REG_CONTROL, 32'h0, "control bits above 2");
    for (int address = 8; address < 16; address++) begin
      bench::ring_write(4'(address), bench::rand32());
      bench::ring_expect(4'(address), 32'h0, "unused address");
    end
    check_status();
    check_counters();
    check_busy();
    check_forwarding();
    check_in_reset();
    for (int address = 3; address < 8; address++)
      bench::ring_expect(4'(address), 32'h0, "counter after clk reset");
    bench::store_all();
  endtask

endmodule
