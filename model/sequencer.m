const
  LANES           : 2;
  LINES           : 2;      -- register lines
  SLOTS           : 2;      -- sequencer queue entries
  PROGRAM         : 0;      -- micro-ops dispatched in all, 0 for no limit
  REGISTERS       : 2;
  STEPS           : 2;      -- most matrix steps, step s reads A line s and B line 0
  COMMAND_SLOTS   : 3;      -- lane command queue entries, one credit each
  B_AHEAD         : 2;      -- B reads run at most this many steps ahead of A steps
  B_SEQS          : 2;      -- B reads between command and broadcast
  B_QUEUE         : 5;      -- COMMAND_SLOTS + B_AHEAD
  STORE_CREDITS   : 2;
  SKID            : 2;      -- lane skid entries behind the lane port register
  READY_LIMIT     : 1;      -- lane ready stays high while it holds at most this many lines
  MAC_CYCLES      : 4;      -- read grant to writeback request
  ECO             : true;   -- a writeback may take the bank, and does after two lost cycles
  B_BEFORE_A      : true;   -- a step goes out after the command that carries its B read
  REORDER         : true;   -- B element groups are broadcast in sequence order
  STORES          : true;   -- stores are dispatched
  CONFLICTS       : true;   -- two reads of one command may meet in one bank
  SKID_CASES      : false;  -- large enough for a read to meet a delayed load line

type
  slot_t     : 0 .. SLOTS - 1;     -- queue position, 0 is the oldest
  count_t    : 0 .. SLOTS;
  value_t    : 0 .. SLOTS;         -- writer's queue position, SLOTS for an older value
  lane_t     : 0 .. LANES - 1;
  register_t : scalarset(REGISTERS);
  line_t     : 0 .. LINES - 1;
  step_t     : 0 .. STEPS - 1;
  index_t    : 0 .. LINES + STEPS - 1;   -- a step, or a store line
  progress_t : 0 .. LINES + STEPS;
  kind_t     : enum { LOAD, STORE, MATRIX };
  part_t     : enum { NONE, STEP, STORE_LINE };
  seq_t      : 0 .. B_SEQS - 1;
  credit_t   : 0 .. COMMAND_SLOTS;
  timer_t    : 0 .. MAC_CYCLES;
  lost_t     : 0 .. 2;
  quarter_t  : 0 .. STORE_CREDITS;

  -- QUEUE ENTRY
  entry_t : record
    kind       : kind_t;
    target     : register_t;                 -- destination, or the stored register
    a_register : register_t;
    b_register : register_t;
    c_line     : line_t;
    acc        : boolean;
    steps      : 1 .. STEPS;
    pending    : array [line_t] of boolean;  -- lines still to be written
    sent       : array [line_t] of boolean;  -- load lines given to the distribution register
    may_write  : boolean;                    -- registered hazard flag of a load
    a_next     : progress_t;                 -- next step or store line of the A cursor
    b_next     : progress_t;                 -- next B read of the B cursor
    last_out   : boolean;                    -- the last command has gone out
    reads_out  : array [lane_t] of credit_t; -- credits to come before the reads are done
    reported   : array [lane_t] of boolean;  -- writeback reported by the lane
    written    : array [lane_t] of array [line_t] of boolean;
    beats      : progress_t;                 -- store beats sent
  end;

  -- LANE COMMAND
  command_t : record
    part    : part_t;
    a_slot  : slot_t;
    a_index : index_t;
    b_valid : boolean;
    b_slot  : slot_t;
    b_step  : step_t;
    b_seq   : seq_t;
  end;

  b_tag_t : record
    slot : slot_t;
    step : step_t;
  end;

  b_up_t : record
    valid : boolean;
    seq   : seq_t;
    data  : b_tag_t;
  end;

  accumulator_t : record
    slot     : slot_t;
    counting : boolean;                      -- last step granted, sum in the MAC pipeline
    timer    : timer_t;
  end;

  load_line_t : record
    slot : slot_t;
    line : line_t;
  end;

  lane_state_t : record
    commands       : array [0 .. COMMAND_SLOTS - 1] of command_t;
    command_fill   : 0 .. COMMAND_SLOTS;
    conflict       : boolean;                -- head command in its second read cycle
    b_queue        : array [0 .. B_QUEUE - 1] of b_tag_t;
    b_fill         : 0 .. B_QUEUE;
    accumulators   : array [0 .. 1] of accumulator_t;
    acc_fill       : 0 .. 2;
    loads          : array [0 .. SKID] of load_line_t;
    load_fill      : 0 .. SKID + 1;
    ready          : boolean;
    ready_copy     : boolean;                -- the top's copy
    lost           : lost_t;                 -- consecutive cycles the writeback lost
    credit_up      : boolean;
    writeback_up   : boolean;
    b_up           : b_up_t;
    store_quarters : quarter_t;
    values         : array [register_t] of array [line_t] of value_t;
  end;

  out_t : record
    valid   : boolean;
    command : command_t;
  end;

  reorder_t : record
    valid : boolean;
    data  : b_tag_t;
  end;

  distribution_t : record
    valid : boolean;
    data  : load_line_t;
  end;

var
  dispatched    : 0 .. PROGRAM;
  queue         : array [slot_t] of entry_t;
  count         : count_t;
  command_out   : out_t;
  credits       : array [lane_t] of credit_t;
  store_credits : quarter_t;
  reorder       : array [seq_t] of reorder_t;
  next_seq     : seq_t;
  broadcast_seq : seq_t;
  b_in_flight   : 0 .. B_SEQS;
  distribution  : distribution_t;
  lanes         : array [lane_t] of lane_state_t;

-- SCOREBOARD
function writes_line(w : slot_t; r : register_t; l : line_t) : boolean;
begin
  if queue[w].kind = LOAD then
    return queue[w].target = r;
  elsif queue[w].kind = MATRIX then
    return queue[w].target = r & queue[w].c_line = l;
  end;
  return false;
end;

-- A read of line l of r waits while an older entry writes it and still has it pending.
function read_clear(x : slot_t; r : register_t; l : line_t) : boolean;
begin
  return forall w : slot_t do
    w >= x | queue[w].kind = STORE | queue[w].target != r | !queue[w].pending[l]
  end;
end;

function reads_done(x : slot_t) : boolean;
begin
  return queue[x].last_out & forall k : lane_t do queue[x].reads_out[k] = 0 end;
end;

function entry_done(x : slot_t) : boolean;
begin
  if queue[x].kind = STORE then
    return queue[x].beats = LINES;
  end;
  return forall l : line_t do !queue[x].pending[l] end;
end;

function reads_register(x : slot_t; r : register_t) : boolean;
begin
  if queue[x].kind = STORE then
    return queue[x].target = r;
  elsif queue[x].kind = MATRIX then
    return queue[x].a_register = r | queue[x].b_register = r | (queue[x].acc & queue[x].target = r);
  end;
  return false;
end;

-- A load's lines may enter the lanes only while no older entry reads its
-- register with reads not done, or writes it and is not done.
function may_write_now(x : slot_t) : boolean;
begin
  return forall w : slot_t do
    w >= x |
    ((!reads_register(w, queue[x].target) | reads_done(w)) &
     (queue[w].kind = STORE | queue[w].target != queue[x].target | entry_done(w)))
  end;
end;

-- DATA
function expected(x : slot_t; r : register_t; l : line_t) : value_t;
var
  value : value_t;
begin
  value := SLOTS;
  for w : slot_t do
    if w < x then
      if writes_line(w, r, l) then
        value := w;
      end;
    end;
  end;
  return value;
end;

procedure lane_read(k : lane_t; x : slot_t; r : register_t; l : line_t);
begin
  assert "every read sees the latest older write" lanes[k].values[r][l] = expected(x, r, l);
end;

procedure lane_write(k : lane_t; w : slot_t; r : register_t; l : line_t);
begin
  assert "writes of one line land in dispatch order"
    lanes[k].values[r][l] = SLOTS | lanes[k].values[r][l] < w;
  assert "each line is written once" !queue[w].written[k][l];
  lanes[k].values[r][l] := w;
  queue[w].written[k][l] := true;
end;

-- WRITE PORT
function writeback_ready(k : lane_t) : boolean;
begin
  if lanes[k].acc_fill = 0 then
    return false;
  end;
  return lanes[k].accumulators[0].counting & lanes[k].accumulators[0].timer = 0;
end;

-- LANE HOLD
function in_skid(k : lane_t; r : register_t; l : line_t) : boolean;
begin
  return exists i : 0 .. SKID do
    i < lanes[k].load_fill &
    queue[lanes[k].loads[i].slot].target = r & lanes[k].loads[i].line = l
  end;
end;

function read_count(k : lane_t) : 0 .. 4;
var
  total : 0 .. 4;
begin
  total := 0;
  alias c : lanes[k].commands[0] do
    if c.part = STEP then
      total := total + 1;
      if c.a_index = 0 & queue[c.a_slot].acc then
        total := total + 1;
      end;
    elsif c.part = STORE_LINE then
      total := total + 1;
    end;
    if c.b_valid & c.b_step % LANES = k then
      total := total + 1;
    end;
  end;
  return total;
end;

-- A command leaves the lane queue once all of its reads are granted. It
-- waits while a step finds the B queue empty, while a first step finds no
-- free accumulator buffer, or while a read hits a line in the skid.
function head_ready(k : lane_t) : boolean;
begin
  if lanes[k].command_fill = 0 then
    return false;
  end;
  alias c : lanes[k].commands[0] do
    if c.part = STEP then
      alias e : queue[c.a_slot] do
        if lanes[k].b_fill = 0 then
          return false;
        end;
        if in_skid(k, e.a_register, c.a_index) then
          return false;
        end;
        if c.a_index = 0 then
          if lanes[k].acc_fill = 2 then
            return false;
          end;
          if e.acc & in_skid(k, e.target, e.c_line) then
            return false;
          end;
        end;
      end;
    elsif c.part = STORE_LINE then
      if in_skid(k, queue[c.a_slot].target, c.a_index) then
        return false;
      end;
    end;
    if c.b_valid & c.b_step % LANES = k then
      if in_skid(k, queue[c.b_slot].b_register, 0) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- RETIREMENT
-- The oldest entry leaves and every later position moves up by one, so
-- that equal states compare equal.
function holds_slot(x : slot_t) : boolean;
begin
  return (command_out.valid &
          ((command_out.command.part != NONE & command_out.command.a_slot = x) |
           (command_out.command.b_valid & command_out.command.b_slot = x))) |
         (distribution.valid & distribution.data.slot = x) |
         (exists s : seq_t do reorder[s].valid & reorder[s].data.slot = x end) |
         (exists k : lane_t do
            (exists i : 0 .. COMMAND_SLOTS - 1 do
               i < lanes[k].command_fill &
               ((lanes[k].commands[i].part != NONE & lanes[k].commands[i].a_slot = x) |
                (lanes[k].commands[i].b_valid & lanes[k].commands[i].b_slot = x))
             end) |
            (exists i : 0 .. B_QUEUE - 1 do i < lanes[k].b_fill & lanes[k].b_queue[i].slot = x end) |
            (exists i : 0 .. 1 do i < lanes[k].acc_fill & lanes[k].accumulators[i].slot = x end) |
            (exists i : 0 .. SKID do i < lanes[k].load_fill & lanes[k].loads[i].slot = x end) |
            (lanes[k].b_up.valid & lanes[k].b_up.data.slot = x)
          end);
end;

procedure renumber_command(var c : command_t);
begin
  if c.part != NONE then
    c.a_slot := c.a_slot - 1;
  end;
  if c.b_valid then
    c.b_slot := c.b_slot - 1;
  end;
end;

procedure retire();
begin
  assert "a finished micro-op leaves nothing behind" !holds_slot(0);
  for x : 0 .. SLOTS - 2 do
    queue[x] := queue[x + 1];
  end;
  undefine queue[SLOTS - 1];
  count := count - 1;

  if command_out.valid then
    renumber_command(command_out.command);
  end;
  if distribution.valid then
    distribution.data.slot := distribution.data.slot - 1;
  end;
  for s : seq_t do
    if reorder[s].valid then
      reorder[s].data.slot := reorder[s].data.slot - 1;
    end;
  end;
  for k : lane_t do
    alias lane : lanes[k] do
      for i : 0 .. COMMAND_SLOTS - 1 do
        if i < lane.command_fill then
          renumber_command(lane.commands[i]);
        end;
      end;
      for i : 0 .. B_QUEUE - 1 do
        if i < lane.b_fill then
          lane.b_queue[i].slot := lane.b_queue[i].slot - 1;
        end;
      end;
      for i : 0 .. 1 do
        if i < lane.acc_fill then
          lane.accumulators[i].slot := lane.accumulators[i].slot - 1;
        end;
      end;
      for i : 0 .. SKID do
        if i < lane.load_fill then
          lane.loads[i].slot := lane.loads[i].slot - 1;
        end;
      end;
      if lane.b_up.valid then
        lane.b_up.data.slot := lane.b_up.data.slot - 1;
      end;
      for r : register_t do
        for l : line_t do
          if lane.values[r][l] = 0 then
            lane.values[r][l] := SLOTS;
          elsif lane.values[r][l] < SLOTS then
            lane.values[r][l] := lane.values[r][l] - 1;
          end;
        end;
      end;
    end;
  end;
end;

function retire_ready() : boolean;
begin
  if count = 0 then
    return false;
  end;
  alias e : queue[0] do
    if !entry_done(0) then
      return false;
    end;
    if e.kind = LOAD then
      return forall k : lane_t do forall l : line_t do e.written[k][l] end end;
    end;
    if e.kind = STORE then
      return reads_done(0);
    end;
    return reads_done(0) & forall k : lane_t do e.reported[k] end;
  end;
end;

-- DISPATCH
procedure new_entry(kind : kind_t; target : register_t);
begin
  if PROGRAM > 0 then
    dispatched := dispatched + 1;
  end;
  alias e : queue[count] do
    e.kind := kind;
    e.target := target;
    e.a_next := 0;
    e.last_out := false;
    for k : lane_t do
      e.reads_out[k] := 0;
      e.reported[k] := false;
      for l : line_t do
        e.written[k][l] := false;
      end;
    end;
    for l : line_t do
      e.pending[l] := kind = LOAD;
      e.sent[l] := false;
    end;
  end;
end;

ruleset target : register_t do
rule "dispatch load"
  count < SLOTS & (PROGRAM = 0 | dispatched < PROGRAM)
==>
begin
  new_entry(LOAD, target);
  queue[count].may_write := false;
  undefine queue[count].a_next;
  undefine queue[count].last_out;
  undefine queue[count].reads_out;
  undefine queue[count].reported;
  count := count + 1;
end;

rule "dispatch store"
  STORES & count < SLOTS & (PROGRAM = 0 | dispatched < PROGRAM)
==>
begin
  new_entry(STORE, target);
  queue[count].beats := 0;
  undefine queue[count].pending;
  undefine queue[count].sent;
  undefine queue[count].written;
  undefine queue[count].reported;
  count := count + 1;
end;
end;

ruleset target : register_t; a_register : register_t; b_register : register_t;
        c_line : line_t; acc : boolean; steps : 1 .. STEPS do
rule "dispatch matrix"
  count < SLOTS & (PROGRAM = 0 | dispatched < PROGRAM)
==>
begin
  new_entry(MATRIX, target);
  alias e : queue[count] do
    e.a_register := a_register;
    e.b_register := b_register;
    e.c_line := c_line;
    e.acc := acc;
    e.steps := steps;
    e.b_next := 0;
    e.pending[c_line] := true;
    undefine e.sent;
  end;
  count := count + 1;
end;
end;

startstate
begin
  dispatched := 0;
  for x : slot_t do
    undefine queue[x];
  end;
  count := 0;
  command_out.valid := false;
  undefine command_out.command;
  for k : lane_t do
    credits[k] := COMMAND_SLOTS;
  end;
  store_credits := STORE_CREDITS;
  for s : seq_t do
    reorder[s].valid := false;
    undefine reorder[s].data;
  end;
  next_seq := 0;
  broadcast_seq := 0;
  b_in_flight := 0;
  distribution.valid := false;
  undefine distribution.data;
  for k : lane_t do
    alias lane : lanes[k] do
      undefine lane.commands;
      lane.command_fill := 0;
      lane.conflict := false;
      undefine lane.b_queue;
      lane.b_fill := 0;
      undefine lane.accumulators;
      lane.acc_fill := 0;
      undefine lane.loads;
      lane.load_fill := 0;
      lane.ready := true;
      lane.ready_copy := true;
      lane.lost := 0;
      lane.credit_up := false;
      lane.writeback_up := false;
      lane.b_up.valid := false;
      undefine lane.b_up.seq;
      undefine lane.b_up.data;
      lane.store_quarters := 0;
      for r : register_t do
        for l : line_t do
          lane.values[r][l] := SLOTS;
        end;
      end;
    end;
  end;
end;

-- ONE CLOCK EDGE
-- The environment picks the load line that enters the distribution
-- register, if any, and which lanes find two reads of their head command
-- in one bank.
ruleset choice : 0 .. SLOTS * LINES; conflict_mask : 0 .. 3; take_mask : 0 .. 3 do
rule "clock"
  (choice = SLOTS * LINES |
   (choice / LINES < count &
    queue[choice / LINES].kind = LOAD & queue[choice / LINES].may_write &
    !queue[choice / LINES].sent[choice % LINES] &
    forall k : lane_t do lanes[k].ready_copy end)) &
  forall k : lane_t do
    ((conflict_mask / (k + 1)) % 2 = 0 |
     (CONFLICTS & lanes[k].command_fill > 0 & !lanes[k].conflict & read_count(k) >= 2)) &
    ((take_mask / (k + 1)) % 2 = 0 |
     (ECO & lanes[k].load_fill > 0 & lanes[k].lost < 2 & writeback_ready(k)))
  end
==>
var
  a_slot     : count_t;
  b_slot     : count_t;
  a_go       : boolean;
  b_go       : boolean;
  ahead      : -SLOTS * STEPS .. SLOTS * STEPS;
  broadcast  : reorder_t;
  place      : seq_t;
  send       : boolean;
  go         : boolean;
  load_wins  : boolean;
  wb_wants   : boolean;
  new_out    : out_t;
  new_may    : array [slot_t] of boolean;
  c          : command_t;
  tag        : b_tag_t;
  found      : boolean;
  all_seen   : boolean;
begin
  -- SEQUENCER DECISIONS FROM THE REGISTERED STATE
  broadcast := reorder[broadcast_seq];
  a_slot := SLOTS;
  b_slot := SLOTS;
  ahead := 0;
  for x : slot_t do
    if x < count then
      alias e : queue[x] do
        if a_slot = SLOTS & ((e.kind = STORE & e.a_next < LINES) |
                             (e.kind = MATRIX & e.a_next < e.steps)) then
          a_slot := x;
        end;
        if e.kind = MATRIX then
          ahead := ahead + e.b_next - e.a_next;
          if e.b_next < e.steps & b_slot = SLOTS then
            b_slot := x;
          end;
        end;
      end;
    end;
  end;

  a_go := false;
  if a_slot < SLOTS then
    alias e : queue[a_slot] do
      if e.kind = MATRIX then
        a_go := read_clear(a_slot, e.a_register, e.a_next) &
                (!B_BEFORE_A | e.b_next > e.a_next);
        if e.a_next = 0 then
          a_go := a_go & read_clear(a_slot, e.target, e.c_line);
        end;
      else
        a_go := read_clear(a_slot, e.target, e.a_next) & store_credits > 0;
      end;
    end;
  end;
  b_go := false;
  if b_slot < SLOTS then
    b_go := b_in_flight < B_SEQS & ahead < B_AHEAD &
            read_clear(b_slot, queue[b_slot].b_register, 0);
  end;
  send := (a_go | b_go) & forall k : lane_t do credits[k] > 0 end;

  for x : slot_t do
    if x < count then
      if queue[x].kind = LOAD then
        new_may[x] := may_write_now(x);
      end;
    end;
  end;

  -- UP BUNDLE INTO THE TOP
  for k : lane_t do
    alias lane : lanes[k] do
      if lane.credit_up then
        credits[k] := credits[k] + 1;
        for x : slot_t do
          if x < count then
            if queue[x].kind != LOAD then
              if queue[x].reads_out[k] > 0 then
                queue[x].reads_out[k] := queue[x].reads_out[k] - 1;
              end;
            end;
          end;
        end;
        lane.credit_up := false;
      end;
      if lane.writeback_up then
        found := false;
        for x : slot_t do
          if x < count & !found then
            if queue[x].kind = MATRIX then
              if !queue[x].reported[k] then
                queue[x].reported[k] := true;
                found := true;
              end;
            end;
          end;
        end;
        assert "a writeback report belongs to a matrix operation" found;
        lane.writeback_up := false;
      end;
      if lane.b_up.valid then
        place := lane.b_up.seq;
        if !REORDER then
          place := broadcast_seq;
          while reorder[place].valid do
            place := (place + 1) % B_SEQS;
          end;
        end;
        assert "a B sequence number is in use once" !reorder[place].valid;
        reorder[place].valid := true;
        reorder[place].data := lane.b_up.data;
        lane.b_up.valid := false;
        undefine lane.b_up.seq;
        undefine lane.b_up.data;
      end;
    end;
  end;
  for x : slot_t do
    if x < count then
      if queue[x].kind = MATRIX then
        all_seen := forall k : lane_t do queue[x].reported[k] end;
        if all_seen then
          queue[x].pending[queue[x].c_line] := false;
        end;
      end;
    end;
  end;

  -- STORE BEATS
  if forall k : lane_t do lanes[k].store_quarters > 0 end then
    for k : lane_t do
      lanes[k].store_quarters := lanes[k].store_quarters - 1;
    end;
    store_credits := store_credits + 1;
    found := false;
    for x : slot_t do
      if x < count & !found then
        if queue[x].kind = STORE then
          if queue[x].beats < LINES then
            queue[x].beats := queue[x].beats + 1;
            found := true;
          end;
        end;
      end;
    end;
    assert "a store beat belongs to a store" found;
  end;

  -- LANES
  for k : lane_t do
    alias lane : lanes[k] do
      if lane.command_fill > 0 then
        alias c : lane.commands[0] do
          if c.part = STEP then
            alias e : queue[c.a_slot] do
              cover "a chained step waits for its line in the lane skid"
                !SKID_CASES | in_skid(k, e.a_register, c.a_index);
              cover "an accumulating first step waits for its line in the lane skid"
                !SKID_CASES | (c.a_index = 0 & e.acc & in_skid(k, e.target, e.c_line));
            end;
          end;
        end;
      end;
      go := head_ready(k);
      if go & (conflict_mask / (k + 1)) % 2 = 1 then
        go := false;
        lane.conflict := true;
      end;

      -- write port: the load write, or the oldest writeback when its sum is complete
      wb_wants := writeback_ready(k);
      load_wins := lane.load_fill > 0;
      if load_wins & wb_wants & ECO then
        load_wins := lane.lost < 2 & (take_mask / (k + 1)) % 2 = 0;
      end;
      if load_wins then
        alias data : lane.loads[0] do
          lane_write(k, data.slot, queue[data.slot].target, data.line);
        end;
        for i : 0 .. SKID - 1 do
          lane.loads[i] := lane.loads[i + 1];
        end;
        undefine lane.loads[SKID];
        lane.load_fill := lane.load_fill - 1;
        if wb_wants & ECO then
          lane.lost := lane.lost + 1;
        end;
      elsif wb_wants then
        cover "a writeback takes the bank from a waiting load line" lane.load_fill > 0 | !ECO;
        alias a : lane.accumulators[0] do
          lane_write(k, a.slot, queue[a.slot].target, queue[a.slot].c_line);
        end;
        lane.accumulators[0] := lane.accumulators[1];
        undefine lane.accumulators[1];
        lane.acc_fill := lane.acc_fill - 1;
        lane.writeback_up := true;
        lane.lost := 0;
      end;

      -- MAC pipeline
      for i : 0 .. 1 do
        if i < lane.acc_fill then
          if lane.accumulators[i].counting & lane.accumulators[i].timer > 0 then
            lane.accumulators[i].timer := lane.accumulators[i].timer - 1;
          end;
        end;
      end;

      -- head command: reads granted at this edge
      if go then
        c := lane.commands[0];
        if c.part = STEP then
          alias e : queue[c.a_slot] do
            lane_read(k, c.a_slot, e.a_register, c.a_index);
            tag := lane.b_queue[0];
            assert "a step pops the B element group of its own step"
              tag.slot = c.a_slot & tag.step = c.a_index;
            for i : 0 .. B_QUEUE - 2 do
              lane.b_queue[i] := lane.b_queue[i + 1];
            end;
            undefine lane.b_queue[B_QUEUE - 1];
            lane.b_fill := lane.b_fill - 1;
            if c.a_index = 0 then
              if e.acc then
                lane_read(k, c.a_slot, e.target, e.c_line);
              end;
              lane.accumulators[lane.acc_fill].slot := c.a_slot;
              lane.accumulators[lane.acc_fill].counting := false;
              undefine lane.accumulators[lane.acc_fill].timer;
              lane.acc_fill := lane.acc_fill + 1;
            end;
            if c.a_index = e.steps - 1 then
              alias a : lane.accumulators[lane.acc_fill - 1] do
                assert "the last step finds its own accumulator" a.slot = c.a_slot & !a.counting;
                a.counting := true;
                a.timer := MAC_CYCLES - 1;
              end;
            end;
          end;
        elsif c.part = STORE_LINE then
          lane_read(k, c.a_slot, queue[c.a_slot].target, c.a_index);
          lane.store_quarters := lane.store_quarters + 1;
        end;
        if c.b_valid & c.b_step % LANES = k then
          lane_read(k, c.b_slot, queue[c.b_slot].b_register, 0);
          lane.b_up.valid := true;
          lane.b_up.seq := c.b_seq;
          lane.b_up.data.slot := c.b_slot;
          lane.b_up.data.step := c.b_step;
        end;
        for i : 0 .. COMMAND_SLOTS - 2 do
          lane.commands[i] := lane.commands[i + 1];
        end;
        undefine lane.commands[COMMAND_SLOTS - 1];
        lane.command_fill := lane.command_fill - 1;
        lane.conflict := false;
        lane.credit_up := true;
      end;

      -- down bundle into the lane
      if distribution.valid then
        assert "the lane has room for every load line sent to it" lane.load_fill <= SKID;
        lane.loads[lane.load_fill] := distribution.data;
        lane.load_fill := lane.load_fill + 1;
      end;
      lane.ready_copy := lane.ready;
      lane.ready := lane.load_fill <= READY_LIMIT;
      if command_out.valid then
        assert "a lane has a slot for every command" lane.command_fill < COMMAND_SLOTS;
        lane.commands[lane.command_fill] := command_out.command;
        lane.command_fill := lane.command_fill + 1;
      end;
      if broadcast.valid then
        assert "the B queue never overflows" lane.b_fill < B_QUEUE;
        lane.b_queue[lane.b_fill] := broadcast.data;
        lane.b_fill := lane.b_fill + 1;
      end;
    end;
  end;

  -- B BROADCAST
  if broadcast.valid then
    reorder[broadcast_seq].valid := false;
    undefine reorder[broadcast_seq].data;
    broadcast_seq := (broadcast_seq + 1) % B_SEQS;
    b_in_flight := b_in_flight - 1;
  end;

  -- COMMAND OUT
  new_out.valid := false;
  undefine new_out.command;
  if send then
    new_out.valid := true;
    c.part := NONE;
    undefine c.a_slot;
    undefine c.a_index;
    c.b_valid := false;
    undefine c.b_slot;
    undefine c.b_step;
    undefine c.b_seq;
    for k : lane_t do
      credits[k] := credits[k] - 1;
    end;
    if b_go then
      cover "a B read runs ahead into a later matrix operation" a_go & b_slot > a_slot;
      c.b_valid := true;
      c.b_slot := b_slot;
      c.b_step := queue[b_slot].b_next;
      c.b_seq := next_seq;
      next_seq := (next_seq + 1) % B_SEQS;
      b_in_flight := b_in_flight + 1;
      queue[b_slot].b_next := queue[b_slot].b_next + 1;
    end;
    if a_go then
      cover "a chained step leaves as its line enters the lanes"
        distribution.valid & queue[a_slot].kind = MATRIX &
        queue[distribution.data.slot].target = queue[a_slot].a_register &
        distribution.data.line = queue[a_slot].a_next;
      alias e : queue[a_slot] do
        c.part := e.kind = MATRIX ? STEP : STORE_LINE;
        c.a_slot := a_slot;
        c.a_index := e.a_next;
        if e.kind = STORE then
          store_credits := store_credits - 1;
        end;
        e.a_next := e.a_next + 1;
        if e.a_next = (e.kind = MATRIX ? e.steps : LINES) then
          e.last_out := true;
          for k : lane_t do
            e.reads_out[k] := COMMAND_SLOTS - credits[k];
          end;
        end;
      end;
    end;
    new_out.command := c;
  end;
  command_out := new_out;

  -- LOAD HAZARD FLAGS AND THE DISTRIBUTION REGISTER
  -- A line counts as written from the edge that loads the distribution
  -- register, so that a chained command leaves as the line enters the lanes.
  for x : slot_t do
    if x < count then
      if queue[x].kind = LOAD then
        queue[x].may_write := new_may[x];
      end;
    end;
  end;
  distribution.valid := false;
  undefine distribution.data;
  if choice < SLOTS * LINES then
    distribution.valid := true;
    distribution.data.slot := choice / LINES;
    distribution.data.line := choice % LINES;
    queue[choice / LINES].sent[choice % LINES] := true;
    queue[choice / LINES].pending[choice % LINES] := false;
  end;

  cover "one lane runs behind the other" lanes[0].command_fill != lanes[1].command_fill;
  cover "a load line waits in one lane after the other lane wrote it"
    lanes[0].load_fill != lanes[1].load_fill | !ECO;

  -- COMPLETION
  if retire_ready() then
    retire();
  end;
end;
end;

liveness "every micro-op completes" count = 0;
