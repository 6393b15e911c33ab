// Directed load-path runs: repeated and stray tags, and matrix work beside a line a cycle.
module mxu_tb_loadpath;
  import mxu_arch_pkg::*;
  import mxu_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINE_WAIT = 200;      // cycles that a due line or a completion may take

  // The matrix stream is measured from its fifth operation to its last.
  // Full rate gives 1.0 steps a cycle. The bound leaves a few cycles over
  // the window for the completion edges that end it, and stays far above
  // the 0.67 that one refused line in three gives.
  localparam int  STREAM_OPS  = 24;
  localparam int  STREAM_FROM = 4;
  localparam real RATE_MIN    = 0.97;

  int     stream_regs [14] = '{24, 25, 26, 27, 28, 29, 30, 31, 0, 2, 3, 4, 6, 7};

  longint origin;                      // dispatch edge of the trial's load
  string  only;                        // +scenario=NAME runs that scenario alone
  int     only_gap;                    // +gap=N runs that gap alone

  // REFUSED LINES
  bit     counting;
  longint refused [$];                 // edges with a line offered and ld_ready low

  always @(posedge mxu_tb.clk)
    if (counting && mxu_tb.ld_valid && !mxu_tb.ld_ready)
      refused.push_back(cycle);

  // BEATS WITH THE EXTRA LINE
  // The trial's first store reads the register that the extra line's tag
  // belongs to. Each of its beats that holds the extra line's bytes, where
  // they would land in place of the first copy, is noted.
  bit           extra_sent;
  bit [4095:0]  extra_image;
  bit [511:0]   extra_bytes;           // register bytes that the extra line would give
  int           beats_seen;

  always @(posedge mxu_tb.clk)
    if (mxu_tb.st_valid && mxu_tb.st_ready) begin
      if (extra_sent && beats_seen < 8 && extra_bytes[64*beats_seen +: 64] != '0) begin
        bit same;
        same = 1;
        for (int b = 0; b < 64; b++)
          if (extra_bytes[64*beats_seen + b] && mxu_tb.st_data[8*b +: 8] != extra_image[8*(64*beats_seen + b) +: 8])
            same = 0;
        if (same)
          $display("loadpath: store beat %0d carries the extra line's bytes", beats_seen);
      end
      beats_seen++;
    end

  // HELPERS
  function automatic bit [7:0] load_lines(input int vd, input int offset, input bit [8:0][511:0] lines);
    bit [7:0] id;
    id = bench::next_ident();
    bench::push(uop_load(id, 5'(vd), 6'd0, 6'(offset), bench::random_filler()), 0, lines);
    return id;
  endfunction

  task automatic dispatch_edge(input bit [7:0] id, output longint taken);
    int waited;
    waited = 0;
    while (disp_cycle[id] < 0 && waited < LINE_WAIT) begin
      @(clk_tick);
      waited++;
    end
    taken = disp_cycle[id];
    if (taken < 0)
      bench::fail($sformatf("micro-op %0d not dispatched within %0d cycles", id, LINE_WAIT));
  endtask

  // The line is offered from edge at on, once the lines before it are taken.
  function automatic void send(input longint at, input bit [5:0] tag, input bit [511:0] data, input bit dropped = 0);
    line_script.push_back('{at: at, tag: tag, data: data, dropped: dropped});
  endfunction

  // The line goes ahead of every line not yet on offer.
  function automatic void send_next(input int position, input longint at, input bit [5:0] tag, input bit [511:0] data);
    line_script.insert(position + (line_offering ? 1 : 0), '{at: at, tag: tag, data: data, dropped: 0});
  endfunction

  task automatic lines_taken();
    longint last;
    last = cycle;
    foreach (line_script[i])
      if (line_script[i].at > last)
        last = line_script[i].at;
    while (line_script.size() > 0) begin
      if (cycle > last + LINE_WAIT) begin
        bench::fail($sformatf("line for tag %0d, due at edge %0d after the dispatch, not taken by edge %0d",
                              line_script[0].tag, line_script[0].at - origin, cycle - origin));
        return;
      end
      @(clk_tick);
    end
  endtask

  task automatic completed(input bit [7:0] id);
    longint from;
    from = cycle;
    while (cmpl_cycle[id] < 0) begin
      if (cycle > from + LINE_WAIT) begin
        bench::fail($sformatf("load not completed %0d cycles after its last line", LINE_WAIT));
        return;
      end
      @(clk_tick);
    end
  endtask

  task automatic settle();
    bench::wait_idle(5 * LINE_WAIT);
  endtask

  // STATUS
  // Both are read with nothing in flight, so every field is known.
  task automatic clear_status();
    bench::ring_write(REG_CONTROL, 32'h4);
    sticky_illegal = 0;
    sticky_mismatch = 0;
    sticky_stray = 0;
    bench::ring_expect(REG_STATUS, bench::status_now(), "status after clear_status");
  endtask

  task automatic expect_stray(input bit with_line, input string line);
    bit [31:0] status;
    bench::ring_read(REG_STATUS, status);
    if (with_line && !status[STATUS_STRAY])
      bench::fail($sformatf("stray_tag reads 0 after %s", line));
    else if (!with_line && status[STATUS_STRAY])
      bench::fail("stray_tag reads 1 with no repeated or stray line");
    else if (status !== bench::status_now())
      bench::fail($sformatf("STATUS reads %08h, expected %08h", status, bench::status_now()));
  endtask

  function automatic void begin_trial(input string name, input bit with_line);
    if (!with_line)
      name = {name, ", control"};
    scenario = {name, ": "};
    $display("loadpath: %s", name);
    beats_seen = 0;
    extra_sent = 0;
  endfunction

  // Sends the repeated or stray line as memory line number of a load with
  // the given offset.
  function automatic void send_extra(input longint at, input bit [5:0] tag, input int number, input int offset);
    bit [511:0] data;
    data = bench::random_line();
    extra_sent = 1;
    extra_bytes = '0;
    for (int x = 0; x < 512; x++)
      if ((offset + x) / 64 == number) begin
        extra_bytes[x] = 1;
        extra_image[8*x +: 8] = data[8*((offset + x) % 64) +: 8];
      end
    send(at, tag, data, 1);
  endfunction

  // REPEATED TAG, BYPASSED LINE
  // Tags B to B+6 of an aligned load come on edges 1 to 7 and B+7 is held,
  // so the load stays in flight when a second line for B comes. Its line 0
  // has gone to the lanes, so the repeat is dropped and flagged. Each
  // control trial here is the same traffic without the extra line, and
  // stray_tag must stay 0 through it.
  task automatic repeat_bypass(input bit with_repeat);
    bit [8:0][511:0] lines;
    bit [7:0]        id;
    bit [5:0]        base;
    begin_trial("repeated tag, bypassed line", with_repeat);
    lines = bench::random_lines();
    clear_status();
    id = load_lines(5, 0, lines);
    dispatch_edge(id, origin);
    base = bench::base_of(id);
    for (int line = 0; line < 7; line++)
      send(origin + 1 + line, 6'(base + line), lines[line]);
    if (with_repeat)
      send_extra(origin + 37, base, 0, 0);
    lines_taken();
    bench::wait_cycles(20);
    if (cmpl_cycle[id] >= 0)
      bench::fail("load completed before its line 7 came");
    send(cycle, 6'(base + 7), lines[7]);
    void'(bench::store(5));
    settle();
    expect_stray(with_repeat, "a second line for the load's first tag");
  endtask

  // REPEATED TAG, BUFFERED LINE
  // The load of v21 follows a matrix operation that writes v21 and waits
  // for the held lines of v20, so its lines wait in the return buffer. A
  // second line for tag B+3 comes while they wait.
  task automatic repeat_buffered(input bit with_repeat);
    bit [8:0][511:0] held_lines;
    bit [8:0][511:0] lines;
    bit [7:0]        held_id;
    bit [7:0]        id;
    bit [5:0]        held_base;
    bit [5:0]        base;
    begin_trial("repeated tag, buffered line", with_repeat);
    held_lines = bench::random_lines();
    lines = bench::random_lines();
    clear_status();
    held_id = load_lines(20, 0, held_lines);
    void'(bench::mma(21, 20, 1, 0, 0, 1'b1, 15));
    id = load_lines(21, 0, lines);
    dispatch_edge(id, origin);
    held_base = bench::base_of(held_id);
    base = bench::base_of(id);
    for (int line = 0; line < 8; line++)
      send(origin + 1 + line, 6'(base + line), lines[line]);
    if (with_repeat)
      send_extra(origin + 48, 6'(base + 3), 3, 0);
    lines_taken();
    for (int line = 0; line < 8; line++)
      send(cycle, 6'(held_base + line), held_lines[line]);
    void'(bench::store(21));
    settle();
    expect_stray(with_repeat, "a second line for a buffered tag");
  endtask

  // REPEATED TAG, MISALIGNED LOAD
  // Memory line 7 comes on edge 1 and waits for line 6, lines 0 to 6 and
  // then 8 from edge 20 on, one an edge. A second copy of line 7 takes the
  // slot at repeat_edge, where the control trial leaves the edge empty.
  // Register line 6 and line 7 must hold bytes of the first copy.
  task automatic repeat_misaligned(input int offset, input int repeat_edge, input bit with_repeat);
    bit [8:0][511:0] lines;
    bit [7:0]        id;
    bit [5:0]        base;
    int              slot;
    begin_trial($sformatf("repeated tag, misaligned load, offset %0d", offset), with_repeat);
    lines = bench::random_lines();
    clear_status();
    id = load_lines(6, offset, lines);
    dispatch_edge(id, origin);
    base = bench::base_of(id);
    send(origin + 1, 6'(base + 7), lines[7]);
    slot = 20;
    for (int line = 0; line < 9; line++) begin
      if (line == 7)
        continue;
      if (slot == repeat_edge) begin
        if (with_repeat)
          send_extra(origin + slot, 6'(base + 7), 7, offset);
        slot++;
      end
      send(origin + slot, 6'(base + line), lines[line]);
      slot++;
    end
    lines_taken();
    completed(id);
    void'(bench::store(6));
    settle();
    expect_stray(with_repeat, "a second copy of memory line 7");
  endtask

  // STRAY LINE HELD BY DRAINS
  // A load of offset 13 takes tags T to T+8, memory lines 1 to 8 on edges 2
  // to 9 and line 0 on edge 12. On edge 14 a line comes for T+9, the
  // window's tail, which no load holds. The next load allocates T+9 gap
  // edges after that line was taken, and its own lines come from edge 30
  // after its dispatch. The stray is dropped and flagged, and line 0 of the
  // next load is its own.
  task automatic stray_drain(input int gap, input bit with_stray);
    bit [8:0][511:0] lines;
    bit [8:0][511:0] next_lines;
    bit [7:0]        id;
    bit [7:0]        next_id;
    bit [5:0]        base;
    bit [5:0]        next_base;
    longint          stray_edge;
    longint          next_edge;
    begin_trial($sformatf("stray tag taken over by the next load, gap %0d", gap), with_stray);
    lines = bench::random_lines();
    next_lines = bench::random_lines();
    clear_status();
    id = load_lines(21, 13, lines);
    dispatch_edge(id, origin);
    base = bench::base_of(id);
    for (int line = 1; line < 9; line++)
      send(origin + 1 + line, 6'(base + line), lines[line]);
    send(origin + 12, base, lines[0]);
    if (with_stray)
      send_extra(origin + 14, 6'(base + 9), 0, 0);
    lines_taken();
    stray_edge = with_stray ? line_cycle[6'(base + 9)] : origin + 14;

    // next load on the chosen edge
    while (cycle < stray_edge + gap)
      @(clk_tick);
    next_id = load_lines(22, 0, next_lines);
    dispatch_edge(next_id, next_edge);
    next_base = bench::base_of(next_id);
    if (next_base != 6'(base + 9))
      bench::fail($sformatf("next load took tag %0d, not the tail %0d", next_base, 6'(base + 9)));
    if (next_edge != stray_edge + gap)
      $display("loadpath: next load dispatched %0d edges after the stray, not %0d", next_edge - stray_edge, gap);
    for (int line = 0; line < 8; line++)
      send(next_edge + 30 + line, 6'(next_base + line), next_lines[line]);
    lines_taken();
    completed(next_id);
    if (cmpl_cycle[next_id] <= line_cycle[6'(next_base + 7)])
      bench::fail("next load completed before its own last line came");
    void'(bench::store(22));
    void'(bench::store(21));
    settle();
    expect_stray(with_stray, "a line for a free tag");
  endtask

  // MATRIX STREAM BESIDE A LINE A CYCLE
  // Sixteen-step operations back to back on v9 and v11, whose A and B
  // reads never share a bank, each followed by two aligned loads into
  // registers that nothing reads. The cache returns each load's lines in
  // order from delay edges after its dispatch, one an edge as ld_ready
  // allows. The load numbered early starts on the first edge instead, ahead
  // of the lines that older loads still owe.
  typedef struct {
    bit [7:0]        id;
    bit [8:0][511:0] lines;
    int              delay;
  } feed_t;

  task automatic stream(input int delay, input int early, input int loads);
    feed_t  feeds [$];
    longint cycles;
    real    rate;
    longint window_refused;
    longint first_seen;
    if (loads == 0)
      begin_trial("matrix stream alone", 1);
    else
      begin_trial($sformatf("matrix stream, %0d loads an operation, lines from edge %0d", loads, delay), 1);
    mma_cmpl.delete();
    refused.delete();
    for (int op = 0; op < STREAM_OPS; op++) begin
      void'(bench::mma(12 + op % 8, 9, 11, op % 4, (op / 8) % 8, 1'b0, 15));
      for (int k = 0; k < loads; k++) begin
        feed_t feed;
        int    number;
        number = loads * op + k;
        feed.lines = bench::random_lines();
        feed.id = load_lines(stream_regs[number % 14], 0, feed.lines);
        feed.delay = number == early ? 1 : delay;
        feeds.push_back(feed);
      end
    end

    // lines of each load as it is dispatched
    counting = 1;
    first_seen = -1;
    foreach (feeds[n]) begin
      longint   dispatched;
      bit [5:0] base;
      dispatch_edge(feeds[n].id, dispatched);
      base = bench::base_of(feeds[n].id);
      for (int line = 0; line < 8; line++)
        if (n == early)
          send_next(line, dispatched + feeds[n].delay, 6'(base + line), feeds[n].lines[line]);
        else
          send(dispatched + feeds[n].delay, 6'(base + line), feeds[n].lines[line]);
      if (n == early)
        fork
          begin
            while (line_cycle[base] <= dispatched)
              @(clk_tick);
            first_seen = line_cycle[base] - dispatched;
          end
        join_none
    end
    settle();
    counting = 0;
    if (first_seen >= 0)
      $display("loadpath: the early load's first line came on edge %0d after its dispatch", first_seen);

    // RATE
    cycles = mma_cmpl[STREAM_OPS - 1] - mma_cmpl[STREAM_FROM];
    rate = real'(16 * (STREAM_OPS - 1 - STREAM_FROM)) / real'(cycles);
    window_refused = 0;
    foreach (refused[i])
      if (refused[i] > mma_cmpl[STREAM_FROM] && refused[i] <= mma_cmpl[STREAM_OPS - 1])
        window_refused++;
    $display("loadpath: %0d steps in %0d cycles, %0.3f steps a cycle, ld_ready low under a line on %0d edges",
             16 * (STREAM_OPS - 1 - STREAM_FROM), cycles, rate, window_refused);
    if (rate < RATE_MIN)
      bench::fail($sformatf("%0.3f steps a cycle from operation %0d on, below %0.2f", rate, STREAM_FROM, RATE_MIN));
    else if (real'(window_refused) > (1.0 - RATE_MIN) * real'(cycles))
      bench::fail($sformatf("ld_ready low under a line on %0d of %0d edges", window_refused, cycles));
  endtask

  // RUN
  task automatic run_loadpath();
    if (!$value$plusargs("scenario=%s", only))
      only = "";
    if (!$value$plusargs("gap=%d", only_gap))
      only_gap = 0;

    // Lines and micro-ops must come exactly when scripted, whatever an
    // earlier run of the same simulation left set.
    disp_gap_pct = 0;
    ld_gap_pct = 0;
    cmpl_stall_mode = 0;
    st_stall_mode = 0;
    order_mode = ORDER_IN;
    interleave = 0;
    bench::release_all();

    // operands and the accumulated destination
    void'(bench::load(1));
    void'(bench::load(9));
    void'(bench::load(11));
    void'(bench::load(21));
    bench::wait_idle();
    ld_scripted = 1;

    if (only == "" || only == "repeat_bypass") begin
      repeat_bypass(0);
      repeat_bypass(1);
    end
    if (only == "" || only == "repeat_buffered") begin
      repeat_buffered(0);
      repeat_buffered(1);
    end
    if (only == "" || only == "repeat_misaligned") begin
      repeat_misaligned(5, 27, 0);
      repeat_misaligned(5, 27, 1);
    end
    if (only == "" || only == "repeat_misaligned_early") begin
      repeat_misaligned(17, 23, 0);
      repeat_misaligned(17, 23, 1);
    end
    if (only == "" || only == "stray_drain")
      for (int gap = 2; gap < 8; gap++)
        if (only_gap == 0 || only_gap == gap) begin
          stray_drain(gap, 0);
          stray_drain(gap, 1);
        end

    // the stream alone first, which shows that its operands give full rate
    if (only == "" || only == "stream_alone")
      stream(1, -1, 0);
    if (only == "" || only == "stream")
      stream(1, -1, 2);
    if (only == "" || only == "stream_late")
      stream(4, 9, 2);

    scenario = "";
    ld_scripted = 0;
    bench::store_all();
  endtask

endmodule
