// Testbench of the lane load port alone, with write grants withheld as the arbiters can.
module ldport_tb;
  import mxu_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD_NS = 1.111;
  localparam int      MAX_WITHHELD = 2;     // lost write cycles in a row, then a grant
  localparam int      MAX_HELD = 3;         // port register and two skid entries

  // ld_ready stays low while the withheld line, the one behind it in the port
  // register and the two that may still arrive are written, each within
  // three cycles.
  localparam int      MAX_READY_LOW = (MAX_HELD + 1) * (MAX_WITHHELD + 1) - 1;
  localparam realtime WATCHDOG_NS = 40_000;

  // GRANT MODES
  localparam int GRANT_ALWAYS = 0;          // base revision
  localparam int GRANT_RANDOM = 1;          // random losses, at most two in a row
  localparam int GRANT_WORST  = 2;          // two losses, one grant, repeated

  typedef struct packed {
    logic [4:0]           vreg;
    logic [2:0]           line;
    logic [LANE_BITS-1:0] data;
  } load_line_t;

  logic                 clk = 1'b0;
  logic                 reset_request = 1'b1;
  logic                 rst_n = 1'b0;
  logic                 rst_taken = 1'b0;   // rst_n as the port saw it at the last edge

  logic                 in_valid = 1'b0;
  logic [4:0]           in_reg = '0;
  logic [2:0]           in_line = '0;
  logic [LANE_BITS-1:0] in_data = '0;
  logic                 ld_ready;

  logic                 write_valid;
  logic                 write_from_skid;
  logic [6:0]           write_entry;
  logic [3:0]           write_banks;
  logic [3:0]           write_low_bank;
  logic [LANE_BITS-1:0] port_data;
  logic [LANE_BITS-1:0] skid_data;
  logic                 write_grant;
  logic [2:0]           held_valid;
  logic [2:0][4:0]      held_reg;
  logic [2:0][2:0]      held_line;

  // spine side
  logic                 ready_copy = 1'b0;
  logic                 sending = 1'b0;
  int                   send_percent = 100;
  int unsigned          sequence_number = 0;

  // arbiter side
  int                   grant_mode = GRANT_ALWAYS;
  logic                 grant_allowed = 1'b1;
  int                   lost = 0;

  // scoreboard
  load_line_t           pending[$];
  int                   errors = 0;
  int                   lines_sent = 0;
  int                   lines_written = 0;
  int                   lines_lost = 0;
  int                   ready_low_cycles = 0;
  int                   ready_low_run = 0;
  int                   longest_low_run = 0;
  int                   full_cycles = 0;
  int                   passed = 0;
  int                   failed = 0;

  mxu_lane_ldport dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .in_valid        (in_valid),
    .in_reg          (in_reg),
    .in_line         (in_line),
    .in_data         (in_data),
    .ld_ready        (ld_ready),
    .write_valid     (write_valid),
    .write_from_skid (write_from_skid),
    .write_entry     (write_entry),
    .write_banks     (write_banks),
    .write_low_bank  (write_low_bank),
    .port_data       (port_data),
    .skid_data       (skid_data),
    .write_grant     (write_grant),
    .held_valid      (held_valid),
    .held_reg        (held_reg),
    .held_line       (held_line)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(WATCHDOG_NS);
    $display("watchdog at %0t", $realtime);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("error at %0t: %s", $realtime, message);
  endfunction

  // SPINE
  // The top keeps a registered copy of ld_ready and offers a line only while
  // that copy is high, so two lines can still arrive after ld_ready falls.
  // Every input changes on a rising edge, and the runs below act on falling
  // edges, so that no change races the port's registers.
  always @(posedge clk) begin
    rst_n      <= ~reset_request;
    rst_taken  <= rst_n;
    ready_copy <= rst_n & ld_ready;
    if (rst_n && ready_copy && sending && chance(send_percent)) begin
      in_valid        <= 1'b1;
      in_reg          <= sequence_number[7:3];
      in_line         <= sequence_number[2:0];
      in_data         <= {$urandom, $urandom, $urandom, $urandom};
      sequence_number <= sequence_number + 1;
    end else begin
      in_valid <= 1'b0;
    end
  end

  // WRITE ARBITER
  // The second revision lets an accumulator writeback win at most twice in a
  // row against a waiting load line.
  always @(posedge clk) begin
    int lost_next;
    lost_next = lost;
    if (write_valid)
      lost_next = write_grant ? 0 : lost + 1;
    lost <= lost_next;
    case (grant_mode)
      GRANT_ALWAYS: grant_allowed <= 1'b1;
      GRANT_RANDOM: grant_allowed <= lost_next >= MAX_WITHHELD || chance(50);
      default:      grant_allowed <= lost_next >= MAX_WITHHELD;
    endcase
  end

  assign write_grant = write_valid & grant_allowed;

  // CHECKS
  // Sampled in the middle of each cycle. The queue holds every line that the
  // port has captured and not yet written, oldest first.
  always @(negedge clk) begin
    load_line_t head;
    load_line_t expected[$];
    logic [LANE_BITS-1:0] data;
    logic [3:0] low_bank;
    int matched;

    if (pending.size() == MAX_HELD)
      full_cycles++;
    if (write_valid !== (pending.size() != 0))
      fail($sformatf("write_valid %b with %0d lines held", write_valid, pending.size()));

    // written line
    if (write_valid && pending.size() != 0) begin
      head = pending[0];
      data = write_from_skid ? skid_data : port_data;
      low_bank = 4'b0001 << bank_of(head.vreg, {head.line, 1'b0});
      if (write_entry !== entry_of(head.vreg, {head.line, 1'b0}))
        fail($sformatf("v%0d line %0d: entry %0d", head.vreg, head.line, write_entry));
      if (write_low_bank !== low_bank || write_banks !== (low_bank | {low_bank[2:0], low_bank[3]}))
        fail($sformatf("v%0d line %0d: banks %b low %b", head.vreg, head.line, write_banks, write_low_bank));
      if (data !== head.data)
        fail($sformatf("v%0d line %0d: data %h, expected %h", head.vreg, head.line, data, head.data));
    end

    // held lines, which the read grants compare against
    expected = pending;
    if (write_grant && expected.size() != 0)
      void'(expected.pop_front());
    matched = 0;
    for (int entry = 0; entry < 3; entry++) begin
      if (held_valid[entry] === 1'b1) begin
        foreach (expected[i])
          if (expected[i].vreg == held_reg[entry] && expected[i].line == held_line[entry])
            matched++;
      end
    end
    if (matched != expected.size() || $countones(held_valid) != expected.size())
      fail($sformatf("held %b matches %0d of %0d lines", held_valid, matched, expected.size()));

    if (write_grant && pending.size() != 0) begin
      void'(pending.pop_front());
      lines_written++;
    end

    // ready
    if (!rst_taken) begin
      if (ld_ready !== 1'b0)
        fail("ld_ready high in reset");
    end else begin
      if (pending.size() == 0 && !write_valid && ld_ready !== 1'b1)
        fail("ld_ready low with no line held");
      if (grant_mode == GRANT_ALWAYS && ld_ready !== 1'b1)
        fail("ld_ready low although every grant is given");
      if (ld_ready === 1'b0) begin
        ready_low_cycles++;
        ready_low_run++;
        if (ready_low_run > longest_low_run)
          longest_low_run = ready_low_run;
        if (ready_low_run > MAX_READY_LOW)
          fail($sformatf("ld_ready low for %0d cycles", ready_low_run));
      end else begin
        ready_low_run = 0;
      end
    end

    // A line in flight when reset is taken is lost.
    if (!rst_n) begin
      lines_lost += pending.size();
      pending.delete();
    end else if (in_valid) begin
      pending.push_back('{vreg: in_reg, line: in_line, data: in_data});
      lines_sent++;
    end
  end

  // RUNS
  task automatic reset_port(input int cycles);
    @(negedge clk);
    reset_request = 1'b1;
    repeat (cycles) @(negedge clk);
    reset_request = 1'b0;
  endtask

  task automatic finish_run(input string name, input bit expect_full);
    sending = 1'b0;
    repeat (20) @(negedge clk);
    if (pending.size() != 0)
      fail($sformatf("%0d lines never written", pending.size()));
    if (lines_written + lines_lost != lines_sent)
      fail($sformatf("%0d lines sent, %0d written, %0d lost in reset", lines_sent, lines_written, lines_lost));
    if (expect_full && full_cycles == 0)
      fail("the port never held three lines");
    $display("%-14s %5d lines written, %3d lost in reset, ld_ready low %4d cycles, longest %0d, three lines held %4d cycles, %0d errors",
             name, lines_written, lines_lost, ready_low_cycles, longest_low_run, full_cycles, errors);
    if (errors == 0)
      passed++;
    else
      failed++;
  endtask

  task automatic start_run(input int mode, input int percent);
    grant_mode       = mode;
    send_percent     = percent;
    reset_port(4);
    errors           = 0;
    lines_sent       = 0;
    lines_written    = 0;
    lines_lost       = 0;
    ready_low_cycles = 0;
    ready_low_run    = 0;
    longest_low_run  = 0;
    full_cycles      = 0;
    sending          = 1'b1;
  endtask

  task automatic run(input string name, input int mode, input int percent, input int cycles, input bit expect_full);
    start_run(mode, percent);
    repeat (cycles) @(negedge clk);
    finish_run(name, expect_full);
  endtask

  // Reset while the port and both skid entries hold lines, then a line at
  // the first cycle that the spine may send one.
  task automatic run_reset();
    start_run(GRANT_WORST, 100);
    for (int round = 0; round < 20; round++) begin
      repeat ($urandom_range(40, 10)) @(negedge clk);
      for (int wait_cycles = 0; pending.size() != MAX_HELD; wait_cycles++) begin
        if (wait_cycles == 200) begin
          fail("the port never held three lines before reset");
          break;
        end
        @(negedge clk);
      end
      reset_port(4 + round % 3);

      repeat (2) @(negedge clk);
      if (ld_ready !== 1'b1)
        fail("ld_ready low in the first cycle after reset");
      repeat (2) @(negedge clk);
      if (in_valid !== 1'b1)
        fail("no line offered at the first chance after reset");
      @(negedge clk);
      if (write_valid !== 1'b1)
        fail("the first line after reset is not written");
    end
    finish_run("reset", 1'b1);
  endtask

  initial begin
    run("grant always", GRANT_ALWAYS, 100, 3000, 1'b0);
    run("grant random", GRANT_RANDOM, 100, 3000, 1'b1);
    run("grant worst", GRANT_WORST, 100, 3000, 1'b1);
    run("sparse random", GRANT_RANDOM, 60, 3000, 1'b1);
    run("sparse always", GRANT_ALWAYS, 60, 3000, 1'b0);
    run_reset();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
