// Shared state and subroutines of the testbench.
package mxu_tb_pkg;
  import mxu_arch_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // RUN STATE
  longint      cycle;              // clk edges since time 0
  longint      ring_cycle;         // ring_clk edges since time 0
  event        clk_tick;
  event        ring_tick;
  real         period_ns;
  string       first_error;
  int          error_count;
  bit          checking;           // outputs are judged once the first reset has acted
  bit [63:0]   random_state;

  // STIMULUS SETTINGS
  int          disp_gap_pct;       // chance of an idle cycle before a micro-op
  int          ld_gap_pct;         // chance of an idle cycle before a load line
  int          cmpl_stall_mode;    // 0 ready, 1 random, 2 long random stalls
  int          st_stall_mode;
  bit          cmpl_hold;          // cmpl_ready forced low
  bit          st_hold;            // st_ready forced low
  bit          dispatch_hold;      // no new micro-op offered
  int          order_mode;         // line order inside a load
  bit          interleave;         // lines of the oldest loads mixed
  bit          ld_pause;           // no load line offered

  localparam int ORDER_IN      = 0;
  localparam int ORDER_REVERSE = 1;
  localparam int ORDER_RANDOM  = 2;

  // MICRO-OPS WAITING FOR DISPATCH
  typedef struct {
    bit [95:0]        uop;
    bit               keep_tag;    // tag_base as written, else the bench's tail at offer time
    bit [8:0][511:0]  lines;       // memory lines of a load, by tag order
  } op_t;

  op_t         queued_uops[$];
  op_t         offer;              // on disp_uop while offering
  bit          offering;           // disp_valid is up
  bit          line_offering;      // ld_valid is up
  bit [7:0]    ident;

  // MICRO-OPS ACCEPTED AND NOT YET COMPLETED
  typedef struct {
    bit [95:0]  uop;
    bit [15:0]  word;              // expected completion
    bit         holds_tags;
    int         tags;
  } flight_t;

  flight_t     inflight[$];

  // expected store beats, byte mask of known bytes
  typedef struct {
    bit [511:0] data;
    bit [63:0]  mask;
  } beat_t;

  beat_t       expect_beats[$];

  // TAG WINDOW
  bit [5:0]    tail;

  // loads whose lines the cache still owes, in dispatch order
  typedef struct {
    bit [5:0]         base;
    int               count;
    bit [8:0][511:0]  lines;
    bit [8:0][3:0]    order;       // line numbers in sending order
    bit [8:0]         sent;
  } pool_t;

  pool_t       pool[$];
  bit [63:0]   held;               // tags the test holds back
  int          turn;               // interleave pointer

  typedef struct {
    bit [5:0]   tag;
    bit [511:0] data;
  } stray_t;

  stray_t      strays[$];

  // lines that a directed run places on chosen edges, offered in list order
  typedef struct {
    longint     at;                // first edge on which the line is offered
    bit [5:0]   tag;
    bit [511:0] data;
    bit         dropped;           // a repeat or stray that the block must drop
  } script_t;

  bit          ld_scripted;        // lines come from line_script alone
  script_t     line_script[$];

  // loads holding tags in window order, for the early free count
  typedef struct {
    bit [5:0] base;
    int       count;
    bit       all_sent;
    longint   sent;                // cycle of the last line
  } held_t;

  held_t       window_loads[$];

  // EVENT LOG
  longint      line_cycle[64];     // last transfer of each tag
  longint      cmpl_cycle[256];    // last completion of each identifier
  longint      disp_cycle[256];    // last dispatch of each identifier
  longint      mma_cmpl[$];        // completion cycles of matrix operations
  realtime     mma_cmpl_ns[$];
  bit          log_models;         // keep the model's output for a case comparison
  bit [15:0]   model_cmpl[$];
  beat_t       model_beats[$];

  // ARCHITECTURAL COUNTERS AND STATUS
  arch_model   arch;
  longint      count_steps;
  longint      count_lines;
  longint      count_beats;
  longint      count_cmpl;
  bit          sticky_illegal;
  bit          sticky_mismatch;
  bit          sticky_stray;

  // RING
  typedef struct {
    bit        valid;
    bit [47:0] packet;
  } slot_t;

  typedef struct {
    bit [47:0] packet;
    longint    at;             // ring cycle of the answer
  } reply_t;

  slot_t       ring_tx[$];         // slots to send, one a ring cycle
  reply_t      ring_replies[$];    // answers and error packets of this node
  int          ring_background_pct;
  bit [2:0]    ring_txn;

  // RESETS
  bit          rst_level;          // port levels
  bit          ring_rst_level;
  bit          ring_rst_met;       // ring_rst_n low for its minimum since it last fell

  // The clk reset as the bench sees it, with drivers quiet and expectations
  // flushed.
  bit          clk_reset;

  string       scenario;           // put before each failure of a directed scenario

  // Subroutines sit in a class because Verilator inlines package subroutines
  // at every call, which multiplies the bench's code many times over.
  class bench;

    // REPORTING
    static function void fail(input string what);
      if (error_count == 0)
        first_error = $sformatf("cycle %0d: %s%s", cycle, scenario, what);
      error_count++;
      if (error_count <= 8)
        $display("ERROR at %0t cycle %0d: %s%s", $time, cycle, scenario, what);
    endfunction

    // RANDOM NUMBERS
    // Own generator, so that a seed gives the same run on every simulator.
    static function bit [31:0] rand32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[31:0];
    endfunction

    static function int below(input int limit);
      return int'(rand32() % 32'(limit));
    endfunction

    static function bit chance(input int percent);
      return below(100) < percent;
    endfunction

    static function bit [511:0] random_line();
      bit [511:0] line;
      for (int w = 0; w < 16; w++)
        line[32*w +: 32] = rand32();
      return line;
    endfunction

    static function bit [95:0] random_filler();
      return {rand32(), rand32(), rand32()};
    endfunction

    // SETUP
    static function void init(input int unsigned seed_value);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed_value};
      void'(rand32());
      arch = new();
      cycle = 0;
      ring_cycle = 0;
      error_count = 0;
      first_error = "";
      checking = 0;
      clk_reset = 1;
      disp_gap_pct = 0;
      ld_gap_pct = 0;
      cmpl_stall_mode = 0;
      st_stall_mode = 0;
      cmpl_hold = 0;
      st_hold = 0;
      dispatch_hold = 0;
      order_mode = ORDER_IN;
      interleave = 0;
      ld_pause = 0;
      ld_scripted = 0;
      scenario = "";
      offering = 0;
      line_offering = 0;
      ident = 0;
      held = '0;
      log_models = 0;
      ring_background_pct = 0;
      ring_txn = 0;
      for (int t = 0; t < 64; t++)
        line_cycle[t] = -1;
      for (int i = 0; i < 256; i++) begin
        cmpl_cycle[i] = -1;
        disp_cycle[i] = -1;
      end
      clear_clk_state();
    endfunction

    // Everything that the clk reset clears, seen from the ports. Registers
    // that a lost micro-op may have written become unknown.
    static function void clear_clk_state();
      foreach (inflight[i]) begin
        bit [95:0] uop;
        uop = inflight[i].uop;
        if (uop[2:0] == OP_VLOAD)
          arch.forget(int'(uop[15:11]));
        if (uop[2:0] == OP_MMA)
          arch.forget_line(int'(uop[15:11]), int'(uop[30:28]));
      end
      inflight.delete();
      expect_beats.delete();
      queued_uops.delete();
      pool.delete();
      strays.delete();
      line_script.delete();
      window_loads.delete();
      held = '0;
      tail = '0;
      offering = 0;
      line_offering = 0;
      count_steps = 0;
      count_lines = 0;
      count_beats = 0;
      count_cmpl = 0;
      sticky_illegal = 0;
      sticky_mismatch = 0;
      sticky_stray = 0;
    endfunction

    // TAG COUNTS
    // The late count frees a load's tags when its completion is taken.
    static function int free_tags_late();
      int used;
      used = 0;
      foreach (inflight[i])
        if (inflight[i].holds_tags)
          used += inflight[i].tags;
      return NUM_TAGS - used;
    endfunction

    // The early count frees them in window order, two cycles after the
    // load's last line was taken, earlier than any block can.
    static function int free_tags_early();
      int used;
      used = 0;
      while (window_loads.size() > 0 && window_loads[0].all_sent && window_loads[0].sent + 2 < cycle)
        void'(window_loads.pop_front());
      foreach (window_loads[i])
        used += window_loads[i].count;
      return NUM_TAGS - used;
    endfunction

    static function bit owned_tag(input bit [5:0] tag);
      foreach (inflight[i])
        if (inflight[i].holds_tags && 6'(tag - inflight[i].uop[21:16]) < 6'(inflight[i].tags))
          return 1;
      return 0;
    endfunction

    // DISPATCH
    // The micro-op is applied to the model at its transfer, so the model is
    // always in dispatch order, whatever the block overlaps.
    static function void accept(input op_t op);
      flight_t    entry;
      bit [95:0]  uop;
      bit [7:0]   id;
      uop = op.uop;
      id = uop[10:3];
      disp_cycle[id] = cycle;
      entry.uop = uop;
      entry.holds_tags = 0;
      entry.tags = 0;
      case (uop[2:0])
        OP_VLOAD: begin
          if (uop[21:16] == tail) begin
            pool_t    load;
            bit [511:0] lines [9];
            int       count;
            count = load_tags(uop[27:22]);
            for (int i = 0; i < 9; i++)
              lines[i] = op.lines[i];
            arch.load(int'(uop[15:11]), int'(uop[27:22]), lines);
            entry.holds_tags = 1;
            entry.tags = count;
            entry.word = cmpl_word(id, KIND_LOAD, 1'b0);
            load.base = tail;
            load.count = count;
            load.lines = op.lines;
            load.sent = '0;
            load.order = line_order(count);
            pool.push_back(load);
            window_loads.push_back('{base: tail, count: count, all_sent: 0, sent: 0});
            tail = 6'(tail + count);
          end else begin
            entry.word = cmpl_word(id, KIND_LOAD, 1'b1);
            sticky_mismatch = 1;
          end
        end
        OP_VSTORE: begin
          for (int line = 0; line < 8; line++) begin
            beat_t beat;
            arch.line_of(int'(uop[15:11]), line, beat.data, beat.mask);
            expect_beats.push_back(beat);
            if (log_models)
              model_beats.push_back(beat);
          end
          entry.word = cmpl_word(id, KIND_STORE, 1'b0);
        end
        OP_MMA: begin
          arch.mma(int'(uop[15:11]), int'(uop[20:16]), int'(uop[25:21]), int'(uop[27:26]), int'(uop[30:28]), uop[31],
                   int'(uop[35:32]));
          count_steps += longint'(uop[35:32]) + 1;
          entry.word = cmpl_word(id, KIND_MMA, 1'b0);
        end
        default: begin
          entry.word = cmpl_word(id, KIND_ILLEGAL, 1'b1);
          sticky_illegal = 1;
        end
      endcase
      if (log_models)
        model_cmpl.push_back(entry.word);
      inflight.push_back(entry);
    endfunction

    static function bit [8:0][3:0] line_order(input int count);
      bit [8:0][3:0] order;
      for (int k = 0; k < count; k++)
        order[k] = 4'(order_mode == ORDER_REVERSE ? count - 1 - k : k);
      if (order_mode == ORDER_RANDOM)
        for (int k = count - 1; k > 0; k--) begin
          int       other;
          bit [3:0] swap;
          other = below(k + 1);
          swap = order[k];
          order[k] = order[other];
          order[other] = swap;
        end
      return order;
    endfunction

    // LOAD LINES
    // The next line to offer: strays first, then the oldest load with a line
    // that is not held, or with interleave one of the three oldest in turn.
    static function bit next_line(output bit [5:0] tag, output bit [511:0] data);
      int choices [$];
      if (ld_pause)
        return 0;
      if (ld_scripted) begin
        if (line_script.size() == 0 || line_script[0].at > cycle)
          return 0;
        tag = line_script[0].tag;
        data = line_script[0].data;
        return 1;
      end
      if (strays.size() > 0) begin
        tag = strays[0].tag;
        data = strays[0].data;
        return 1;
      end
      foreach (pool[i])
        if (sendable(i) >= 0 && (choices.size() == 0 || (interleave && choices.size() < 3)))
          choices.push_back(i);
      if (choices.size() == 0)
        return 0;
      begin
        int pick;
        int k;
        turn++;
        pick = choices[turn % choices.size()];
        k = sendable(pick);
        tag = 6'(pool[pick].base + 6'(pool[pick].order[k]));
        data = pool[pick].lines[pool[pick].order[k]];
      end
      return 1;
    endfunction

    static function int sendable(input int index);
      for (int k = 0; k < pool[index].count; k++) begin
        bit [3:0] line;
        line = pool[index].order[k];
        if (!pool[index].sent[line] && !held[6'(pool[index].base + 6'(line))])
          return k;
      end
      return -1;
    endfunction

    static function void line_taken(input bit [5:0] tag);
      count_lines++;
      line_cycle[tag] = cycle;
      if (ld_scripted) begin
        script_t line;
        line = line_script.pop_front();
        if (line.tag != tag)
          fail($sformatf("bench line script out of step: tag %0d taken, %0d offered", tag, line.tag));
        if (line.dropped) begin
          foreach (pool[i])
            if (6'(tag - pool[i].base) < 6'(pool[i].count) && !pool[i].sent[4'(tag - pool[i].base)])
              fail($sformatf("bench sent tag %0d as a repeat before its load's own line", tag));
          sticky_stray = 1;
          return;
        end
      end else if (strays.size() > 0 && strays[0].tag == tag) begin
        if (owned_tag(tag))
          fail($sformatf("bench sent stray tag %0d that a load owns", tag));
        void'(strays.pop_front());
        sticky_stray = 1;
        return;
      end
      foreach (pool[i])
        if (6'(tag - pool[i].base) < 6'(pool[i].count)) begin
          bit [8:0] sent;
          sent = pool[i].sent;
          sent[4'(tag - pool[i].base)] = 1;
          pool[i].sent = sent;
          if (pool[i].sent == 9'((1 << pool[i].count) - 1)) begin
            mark_sent(pool[i].base);
            pool.delete(i);
          end
          return;
        end
      fail($sformatf("bench sent tag %0d that no load owns", tag));
    endfunction

    static function void mark_sent(input bit [5:0] base);
      foreach (window_loads[i])
        if (window_loads[i].base == base && !window_loads[i].all_sent) begin
          window_loads[i].all_sent = 1;
          window_loads[i].sent = cycle;
          return;
        end
      fail("bench window out of step");
    endfunction

    // COMPLETIONS AND BEATS
    static function void completion_taken(input bit [15:0] word);
      if (inflight.size() == 0) begin
        fail($sformatf("completion %04h with no micro-op in flight", word));
        return;
      end
      if (word !== inflight[0].word) begin
        fail($sformatf("completion %04h, expected %04h", word, inflight[0].word));
        return;
      end
      if (inflight[0].uop[2:0] == OP_MMA) begin
        mma_cmpl.push_back(cycle);
        mma_cmpl_ns.push_back($realtime);
      end
      cmpl_cycle[word[7:0]] = cycle;
      count_cmpl++;
      void'(inflight.pop_front());
    endfunction

    static function void beat_taken(input bit [511:0] data);
      bit [511:0] care;
      if (expect_beats.size() == 0) begin
        fail("store beat with no store in flight");
        return;
      end
      for (int b = 0; b < 64; b++)
        care[8*b +: 8] = {8{expect_beats[0].mask[b]}};
      if (((data ^ expect_beats[0].data) & care) != '0) begin
        for (int b = 0; b < 64; b++)
          if (care[8*b] && data[8*b +: 8] != expect_beats[0].data[8*b +: 8]) begin
            fail($sformatf("store beat byte %0d is %02h, expected %02h (beat %0d of its store)", b, data[8*b +: 8],
                           expect_beats[0].data[8*b +: 8], (8 - expect_beats.size() % 8) % 8));
            break;
          end
        return;
      end
      count_beats++;
      void'(expect_beats.pop_front());
    endfunction

    // MICRO-OP BUILDERS
    static function bit [7:0] next_ident();
      ident++;
      cmpl_cycle[ident] = -1;
      disp_cycle[ident] = -1;
      return ident;
    endfunction

    static function void push(input bit [95:0] uop, input bit keep_tag, input bit [8:0][511:0] lines);
      op_t op;
      op.uop = uop;
      op.keep_tag = keep_tag;
      op.lines = lines;
      queued_uops.push_back(op);
    endfunction

    static function bit [8:0][511:0] random_lines();
      bit [8:0][511:0] lines;
      for (int i = 0; i < 9; i++)
        lines[i] = random_line();
      return lines;
    endfunction

    static function bit [7:0] load(input int vd, input int offset = 0);
      bit [7:0] id;
      id = next_ident();
      push(uop_load(id, 5'(vd), 6'd0, 6'(offset), random_filler()), 0, random_lines());
      return id;
    endfunction

    // tag_base away from the tail by skew (1 to 63)
    static function bit [7:0] load_bad_tag(input int vd, input int skew, input int offset = 0);
      bit [7:0] id;
      id = next_ident();
      push(uop_load(id, 5'(vd), 6'(tail_after_queued() + skew), 6'(offset), random_filler()), 1, random_lines());
      return id;
    endfunction

    static function bit [7:0] store(input int vs);
      bit [7:0] id;
      id = next_ident();
      push(uop_store(id, 5'(vs), random_filler()), 0, '0);
      return id;
    endfunction

    static function bit [7:0] mma(input int vd, input int vs1, input int vs2, input int bsel = 0, input int cslot = 0,
                                     input bit acc = 0, input int steps_m1 = 15);
      bit [7:0] id;
      id = next_ident();
      push(uop_mma(id, 5'(vd), 5'(vs1), 5'(vs2), 2'(bsel), 3'(cslot), acc, 4'(steps_m1), random_filler()), 0, '0);
      return id;
    endfunction

    static function bit [7:0] illegal(input int opcode);
      bit [7:0] id;
      id = next_ident();
      push(uop_raw(3'(opcode), id, random_filler()), 0, '0);
      return id;
    endfunction

    // The tail once every waiting micro-op is dispatched.
    static function bit [5:0] tail_after_queued();
      bit [5:0] next;
      next = tail;
      foreach (queued_uops[i])
        if (queued_uops[i].uop[2:0] == OP_VLOAD && (!queued_uops[i].keep_tag || queued_uops[i].uop[21:16] == next))
          next = 6'(next + load_tags(queued_uops[i].uop[27:22]));
      return next;
    endfunction

    // Tags of the load with identifier id, once it is dispatched.
    static function bit [5:0] base_of(input bit [7:0] id);
      foreach (inflight[i])
        if (inflight[i].uop[10:3] == id && inflight[i].holds_tags)
          return inflight[i].uop[21:16];
      fail($sformatf("no load %0d in flight", id));
      return '0;
    endfunction

    static function void store_all();
      for (int v = 0; v < NUM_VREGS; v++)
        void'(store(v));
    endfunction

    // Holds line numbers of the next load to be pushed, by its future tags.
    static function void hold_next(input bit [8:0] lines);
      bit [5:0] base;
      base = tail_after_queued();
      for (int i = 0; i < 9; i++)
        if (lines[i])
          held[6'(base + 6'(i))] = 1;
    endfunction

    static function void release_all();
      held = '0;
    endfunction

    // WAITING
    static task wait_cycles(input int count);
      repeat (count) @(clk_tick);
    endtask

    static task wait_ring_cycles(input int count);
      repeat (count) @(ring_tick);
    endtask

    static function bit idle();
      return queued_uops.size() == 0 && !offering && inflight.size() == 0 && expect_beats.size() == 0 && pool.size() == 0
             && strays.size() == 0 && line_script.size() == 0;
    endfunction

    static task wait_idle(input int limit = 20000);
      int waited;
      waited = 0;
      while (!idle()) begin
        @(clk_tick);
        waited++;
        if (waited == limit) begin
          fail($sformatf("not idle after %0d cycles: %0d to dispatch, %0d in flight, %0d beats, %0d loads owed",
                         limit, queued_uops.size(), inflight.size(), expect_beats.size(), pool.size()));
          return;
        end
      end
    endtask

    static task wait_dispatched(input int limit = 20000);
      int waited;
      waited = 0;
      while (queued_uops.size() > 0 || offering) begin
        @(clk_tick);
        waited++;
        if (waited == limit) begin
          fail("micro-ops not dispatched");
          return;
        end
      end
    endtask

    // RING ACCESSES
    // Sends one request with hops 0 and returns this node's packet for it.
    // A busy answer is retried, as a ring master would, because the node
    // stays busy for a few cycles after each answer while its handshake
    // settles.
    static task ring_access(input bit [2:0] kind, input bit [3:0] addr, input bit [31:0] data,
                            output bit [47:0] answer);
      for (int attempt = 0; attempt < 4; attempt++) begin
        ring_once(kind, addr, data, answer);
        if (answer != ring_packet(RING_ERROR, 6'd0, answer[38:36], addr, ERROR_BUSY))
          return;
        wait_ring_cycles(2);
      end
      fail($sformatf("ring request to %0d still busy after four tries", addr));
    endtask

    static task ring_once(input bit [2:0] kind, input bit [3:0] addr, input bit [31:0] data,
                          output bit [47:0] answer);
      slot_t    slot;
      int       waited;
      bit [2:0] txn;
      ring_txn++;
      txn = ring_txn;
      slot.valid = 1;
      slot.packet = ring_packet(kind, 6'd0, txn, addr, data);
      ring_replies.delete();
      ring_tx.push_back(slot);
      waited = 0;
      answer = '0;
      while (1) begin
        @(ring_tick);
        foreach (ring_replies[i])
          if (ring_replies[i].packet[38:36] == txn) begin
            answer = ring_replies[i].packet;
            return;
          end
        waited++;
        if (waited == 60) begin
          fail($sformatf("no answer to ring request %012h", slot.packet));
          return;
        end
      end
    endtask

    static task ring_read(input bit [3:0] addr, output bit [31:0] value);
      bit [47:0] answer;
      ring_access(RING_READ, addr, 32'(rand32()), answer);
      value = answer[31:0];
      if (answer[47:45] != RING_DATA)
        fail($sformatf("ring read of %0d answered %012h", addr, answer));
    endtask

    static task ring_write(input bit [3:0] addr, input bit [31:0] value);
      bit [47:0] answer;
      ring_access(RING_WRITE, addr, value, answer);
      if (answer[47:45] != RING_DONE)
        fail($sformatf("ring write of %0d answered %012h", addr, answer));
    endtask

    static task ring_expect(input bit [3:0] addr, input bit [31:0] value, input string what);
      bit [31:0] seen;
      ring_read(addr, seen);
      if (seen !== value)
        fail($sformatf("%s: register %0d reads %08h, expected %08h", what, addr, seen, value));
    endtask

    // STATUS as the ports define it, at a time when nothing moves
    static function bit [31:0] status_now();
      bit [31:0] value;
      value = '0;
      value[3:0] = 4'(inflight.size());
      value[10:4] = 7'(free_tags_late());
      value[STATUS_ILLEGAL] = sticky_illegal;
      value[STATUS_MISMATCH] = sticky_mismatch;
      value[STATUS_STRAY] = sticky_stray;
      return value;
    endfunction

    // RESETS
    // rst_n falls at a random point of the clk cycle. The bench forgets the
    // lost micro-ops once the domain is surely in reset, then lets the drivers
    // offer again, so that the first cycle with ready high takes a transfer.
    static task enter_rst(input bit with_ring, output realtime fell);
      #(period_ns * real'(below(1000)) / 1000.0);
      fell = $realtime;
      rst_level = 0;
      if (with_ring) begin
        ring_rst_level = 0;
        watch_ring_rst(fell);
      end
      clk_reset = 1;
      dispatch_hold = 1;
      wait_cycles(8);
      clear_clk_state();
      dispatch_hold = 0;
    endtask

    // Both resets together rise once both minimums are met.
    static task leave_rst(input bit with_ring, input realtime fell, input real low_ns);
      if ($realtime - fell < low_ns)
        #(low_ns - ($realtime - fell));
      if (with_ring)
        wait (ring_rst_met);
      rst_level = 1;
      if (with_ring)
        ring_rst_level = 1;
      wait_cycles(12);
      clk_reset = 0;
    endtask

    static task pulse_rst(input real low_ns, input bit with_ring = 0);
      realtime fell;
      enter_rst(with_ring, fell);
      leave_rst(with_ring, fell, low_ns);
    endtask

    // ring_rst_n at its minimum length, falling at a random point between
    // two ring_clk edges
    static task pulse_ring_rst();
      realtime fell;
      #(10.0 * real'(1 + below(999)) / 1000.0);
      fell = $realtime;
      ring_rst_level = 0;
      watch_ring_rst(fell);
      wait (ring_rst_met);
      ring_rst_level = 1;
    endtask

    // The ring_rst_n minimum is met once 4 ring_clk edges have seen the port
    // low and 4 clk edges have followed the last of them. An edge at the
    // same time as the fall, or as that last ring_clk edge, is not counted,
    // because the order of events within one time step is free.
    static task watch_ring_rst(input realtime fell);
      ring_rst_met = 0;
      fork
        begin
          realtime fourth;
          int      edges;
          edges = 0;
          while (edges < 4) begin
            @(ring_tick);
            if ($realtime > fell)
              edges++;
          end
          fourth = $realtime;
          edges = 0;
          while (edges < 4) begin
            @(clk_tick);
            if ($realtime > fourth)
              edges++;
          end
          ring_rst_met = 1;
        end
      join_none
    endtask

    // minimum lengths
    static function real rst_min_ns();
      return 64.0 * period_ns > 40.0 ? 64.0 * period_ns : 40.0;
    endfunction

  endclass

endpackage
