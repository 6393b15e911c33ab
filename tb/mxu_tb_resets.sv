// Reset run.
module mxu_tb_resets;
  import mxu_arch_pkg::*;
  import mxu_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [8:0] ALIGNED_LINES = 9'h0FF;

  // TRAFFIC
  // Loads, matrix operations and stores in flight, with beats and
  // completions held in the block when hold is set.
  function automatic void busy_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      int pick;
      pick = bench::below(10);
      if (pick < 4)
        void'(bench::load(bench::below(16), bench::chance(50) ? 0 : 1 + bench::below(63)));
      else if (pick < 6)
        void'(bench::store(bench::below(16)));
      else
        void'(bench::mma(16 + bench::below(8), bench::below(16), bench::below(16), bench::below(4), bench::below(8), bench::chance(50), bench::below(16)));
    end
  endfunction

  // Registers that no lost micro-op wrote keep their contents.
  task automatic check_registers();
    bench::store_all();
    bench::wait_idle();
  endtask

  // First accesses: a micro-op and a stray line wait on the closed ports,
  // so that each is taken in the first cycle its ready is high.
  function automatic void first_accesses();
    stray_t entry;
    entry.tag = 6'd40;
    entry.data = bench::random_line();
    strays.push_back(entry);
    void'(bench::load(30));
  endfunction

  task automatic rst_in_traffic(input bit with_ring, input bit hold_outputs);
    realtime fell;
    order_mode = bench::below(3);
    interleave = bench::chance(50);
    busy_traffic(12 + bench::below(12));
    bench::wait_cycles(20 + bench::below(200));
    st_hold = hold_outputs;
    cmpl_hold = hold_outputs;
    bench::wait_cycles(40);
    bench::enter_rst(with_ring, fell);
    st_hold = 0;
    cmpl_hold = 0;
    first_accesses();
    bench::leave_rst(with_ring, fell, bench::rst_min_ns());
    bench::wait_idle();
    if (!sticky_stray)
      bench::fail("stray line after reset not taken");
    if (with_ring)
      bench::wait_ring_cycles(8);
    bench::ring_expect(REG_STATUS, bench::status_now(), "status after reset");
    bench::ring_expect(REG_CONTROL, 32'h0, "control after reset");
    check_registers();
  endtask

  // RING RESET IN AN ACCESS
  // A ring reset in any cycle of an access: no answer after it, and the
  // node works again. Requests sent from the release on are either dropped,
  // taken once, or refused as busy.
  task automatic ring_rst_in_access(input int delay);
    slot_t     slot;
    int        data_answers;
    bench::wait_ring_cycles(6);
    ring_txn++;
    slot.valid = 1;
    slot.packet = ring_packet(RING_READ, 6'd0, ring_txn, REG_ID, 32'(bench::rand32()));
    ring_tx.push_back(slot);
    bench::wait_ring_cycles(delay);
    bench::pulse_ring_rst();
    ring_replies.delete();
    for (int i = 0; i < 6; i++) begin
      ring_txn++;
      slot.packet = ring_packet(RING_READ, 6'd0, ring_txn, REG_ID, 32'(bench::rand32()));
      ring_tx.push_back(slot);
    end
    bench::wait_ring_cycles(30);
    data_answers = 0;
    foreach (ring_replies[i]) begin
      bit [47:0] answer;
      answer = ring_replies[i].packet;
      if (answer[47:45] == RING_DATA && answer[31:0] == ID_VALUE)
        data_answers++;
      else if (!(answer[47:45] == RING_ERROR && (answer[31:0] == ERROR_BUSY || answer[31:0] == ERROR_IN_RESET)))
        bench::fail($sformatf("after ring reset: answer %012h", answer));
    end
    if (data_answers != 1)
      bench::fail($sformatf("after ring reset: %0d data answers to the first requests", data_answers));
    bench::ring_expect(REG_ID, ID_VALUE, "ID after ring reset");
  endtask

  // CLK RESET IN AN ACCESS
  // rst_n falls in a given ring cycle of an access, which must get exactly
  // one answer: its result or error code 1.
  task automatic rst_in_access(input int delay, input bit write);
    slot_t     slot;
    bit [2:0]  txn;
    realtime   fell;
    int        waited;
    bit [31:0] control;
    bench::wait_ring_cycles(6);
    ring_txn++;
    txn = ring_txn;
    slot.valid = 1;
    slot.packet = write ? ring_packet(RING_WRITE, 6'd0, txn, REG_CONTROL, 32'h1)
                        : ring_packet(RING_READ, 6'd0, txn, REG_ID, 32'(bench::rand32()));
    ring_replies.delete();
    ring_tx.push_back(slot);
    bench::wait_ring_cycles(delay);
    bench::enter_rst(0, fell);
    bench::leave_rst(0, fell, bench::rst_min_ns());
    waited = 0;
    while (ring_replies.size() == 0 && waited < 40) begin
      bench::wait_ring_cycles(1);
      waited++;
    end
    if (ring_replies.size() != 1 || ring_replies[0].packet[38:36] != txn)
      bench::fail($sformatf("access with rst_n at ring cycle %0d: %0d answers", delay, ring_replies.size()));
    else if (!(ring_replies[0].packet == ring_packet(RING_ERROR, 6'd0, txn, slot.packet[35:32], ERROR_IN_RESET)
               || ring_replies[0].packet == (write ? ring_packet(RING_DONE, 6'd0, txn, REG_CONTROL, 32'h0)
                                                   : ring_packet(RING_DATA, 6'd0, txn, REG_ID, ID_VALUE))))
      bench::fail($sformatf("access with rst_n at ring cycle %0d: answer %012h", delay, ring_replies[0].packet));
    bench::wait_ring_cycles(8);
    bench::ring_read(REG_CONTROL, control);
    if (control != 0 && !(write && control == 1))
      bench::fail($sformatf("control %08h after an access cut by rst_n", control));
    bench::ring_write(REG_CONTROL, 32'h0);
  endtask

  // REQUESTS WHILE CLK IS IN RESET
  // rst_n stays low well past its minimum, and reads and writes sent once
  // the node must see the reset are each refused in their own slot with
  // error code 1.
  task automatic ring_in_clk_reset();
    realtime   fell;
    bit [47:0] answer;
    bench::enter_rst(0, fell);
    bench::wait_ring_cycles(6);
    for (int i = 0; i < 6; i++) begin
      bit [3:0] addr;
      addr = 4'(bench::below(8));
      bench::ring_once(i % 2 == 1 ? RING_WRITE : RING_READ, addr, 32'(bench::rand32()), answer);
      if (answer != ring_packet(RING_ERROR, 6'd0, ring_txn, addr, ERROR_IN_RESET))
        bench::fail($sformatf("ring request %0d to register %0d with clk in reset answered %012h", i, addr, answer));
    end
    bench::leave_rst(0, fell, bench::rst_min_ns());
    bench::wait_ring_cycles(8);
    bench::ring_expect(REG_ID, ID_VALUE, "ID after requests in clk reset");
  endtask

  // CHAINED STEP AFTER RESET
  // After a clk reset alone, a single-step operation reads line 0 of v12 as
  // both A and B, and that line is the first to enter the block. The
  // operation is taken gap cycles before the line, so with a small gap the
  // lanes are still idle when the line arrives. The completion must be taken
  // within 20 edges of the line's transfer.
  task automatic chained_after_reset(input int gap);
    bit [7:0] id;
    bit [5:0] tag;
    bench::pulse_rst(bench::rst_min_ns());
    tag = bench::tail_after_queued();
    bench::hold_next(ALIGNED_LINES);
    void'(bench::load(12));
    id = bench::mma(20, 12, 12, 0, bench::below(8), 1'b0, 0);
    bench::wait_dispatched();
    bench::wait_cycles(gap);
    bench::release_all();
    bench::wait_idle();
    $display("chained after reset: gap %0d, completion %0d cycles after the line", gap, cmpl_cycle[id] - line_cycle[tag]);
    if (cmpl_cycle[id] - line_cycle[tag] > 20)
      bench::fail($sformatf("chained step after reset completed %0d cycles after its operand line", cmpl_cycle[id] - line_cycle[tag]));
  endtask

  task automatic run_resets();
    // clk reset alone, in mid-traffic, with beats and completions held
    ring_background_pct = 30;
    rst_in_traffic(0, 1);
    rst_in_traffic(0, 0);

    // ring reset alone, the clk domain running through it
    busy_traffic(16);
    for (int delay = 0; delay < 12; delay++)
      ring_rst_in_access(delay);
    bench::wait_idle();

    // both together, from random states
    rst_in_traffic(1, 1);
    rst_in_traffic(1, 0);

    // rst_n in each ring cycle of an access
    ring_background_pct = 20;
    for (int delay = 0; delay < 12; delay++)
      rst_in_access(delay, delay % 2 == 1);
    ring_background_pct = 0;

    // requests for the node while clk is held in reset
    ring_in_clk_reset();

    // the first line after a reset feeds a chained step
    for (int gap = 0; gap < 8; gap++)
      chained_after_reset(gap);
    check_registers();
  endtask

endmodule
