const
  LINES             : 2;       -- register lines of a load
  TAGS              : 6;       -- tag window, and entries of the return buffer
  SLOTS             : 3;       -- sequencer queue entries
  REGISTERS         : 2;
  SKID              : 2;       -- lane skid entries behind the lane port register
  READY_LIMIT       : 1;       -- lane ready stays high while it holds at most this many lines
  MAX_LOST          : 2;       -- consecutive cycles a lane load write may lose its bank
  TAGS_IN_ORDER     : true;    -- tags return to the window in dispatch order
  WAIT_IN_BUFFER    : true;    -- a load that may not write keeps its lines in the buffer
  OLDEST_MISALIGNED : true;    -- only the oldest misaligned load takes lines
  DRAIN_HOLDS_PORT  : true;    -- ld_ready is low in the cycle of a drain read

type
  slot_t      : 0 .. SLOTS - 1;     -- queue position, 0 is the oldest
  count_t     : 0 .. SLOTS;
  tag_t       : 0 .. TAGS - 1;
  tag_count_t : 0 .. TAGS + LINES + 1;
  register_t  : scalarset(REGISTERS);
  line_t      : 0 .. LINES - 1;
  memory_t    : 0 .. LINES;         -- memory line, LINES only in a misaligned load
  next_t      : 0 .. LINES + 1;
  fill_t      : 0 .. SKID + 1;
  lost_t      : 0 .. MAX_LOST;
  kind_t      : enum { ALIGNED, MISALIGNED, ACCESS };

  -- QUEUE ENTRY
  entry_t : record
    kind      : kind_t;
    target    : register_t;
    base      : tag_t;
    may_write : boolean;                     -- registered hazard flag
    left      : array [line_t] of boolean;   -- left the distribution register
    written   : array [line_t] of boolean;   -- written into the lane bank
    next      : next_t;                      -- next memory line into the align stage
    done      : boolean;                     -- an access has finished with the register
    freed     : boolean;                     -- tags are back in the window
  end;

  -- LINES IN FLIGHT
  memory_line_t : record
    slot   : slot_t;
    memory : memory_t;
  end;

  port_t : record
    valid : boolean;
    tag   : tag_t;
    data  : memory_line_t;
  end;

  stage_t : record
    valid : boolean;
    data  : memory_line_t;
  end;

  drain_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  register_line_t : record
    slot : slot_t;
    line : line_t;
  end;

  distribution_t : record
    valid : boolean;
    data  : register_line_t;
  end;

var
  -- SEQUENCER
  queue        : array [slot_t] of entry_t;
  count        : count_t;
  tail_tag     : tag_t;
  owner        : array [tag_t] of slot_t;     -- undefined while the tag is free
  tag_memory   : array [tag_t] of memory_t;
  returned     : array [tag_t] of boolean;

  -- CACHE
  offer        : port_t;

  -- SPINE LOAD PATH
  ld_ready     : boolean;
  port         : port_t;
  buffer       : array [tag_t] of stage_t;
  drain        : drain_t;
  align        : stage_t;
  hold         : stage_t;
  distribution : distribution_t;
  ready_copy   : boolean;

  -- LANE
  fifo         : array [0 .. SKID] of register_line_t;
  fill         : fill_t;
  lane_ready   : boolean;
  lost         : lost_t;

-- QUEUE FUNCTIONS
function tags_of(s : slot_t) : tag_count_t;
begin
  if queue[s].kind = ALIGNED then
    return LINES;
  end;
  return LINES + 1;
end;

function load_done(s : slot_t) : boolean;
begin
  return forall l : line_t do queue[s].left[l] end;
end;

function lane_done(s : slot_t) : boolean;
begin
  return forall l : line_t do queue[s].written[l] end;
end;

function entry_done(s : slot_t) : boolean;
begin
  if queue[s].kind = ACCESS then
    return queue[s].done;
  end;
  return load_done(s);
end;

function hazard_free(s : slot_t) : boolean;
begin
  return forall o : slot_t do
    o >= s | queue[o].target != queue[s].target | entry_done(o)
  end;
end;

function taking_lines(s : slot_t) : boolean;
begin
  return queue[s].kind = MISALIGNED & queue[s].next <= LINES;
end;

function oldest_misaligned(s : slot_t) : boolean;
begin
  return taking_lines(s) & forall o : slot_t do o >= s | !taking_lines(o) end;
end;

-- A line may enter the align stage when its load may write and, for a
-- misaligned load, it is that load's next line and the load is the oldest
-- misaligned one with lines still to take.
function line_in_order(data : memory_line_t) : boolean;
begin
  if queue[data.slot].kind = ALIGNED then
    return true;
  end;
  return queue[data.slot].next = data.memory &
         (oldest_misaligned(data.slot) | !OLDEST_MISALIGNED);
end;

-- TAG WINDOW
function tags_in_use() : tag_count_t;
var
  total : tag_count_t;
begin
  total := 0;
  for s : slot_t do
    if s < count then
      if queue[s].kind != ACCESS then
        if !queue[s].freed then
          total := total + tags_of(s);
        end;
      end;
    end;
  end;
  return total;
end;

function dispatch_ready() : boolean;
begin
  return count < SLOTS & tags_in_use() + LINES + 1 <= TAGS;
end;

function can_offer(t : tag_t) : boolean;
begin
  if offer.valid then
    if !ld_ready | offer.tag = t then
      return false;
    end;
  end;
  if isundefined(owner[t]) then
    return false;
  end;
  return !returned[t];
end;

procedure free_tags(s : slot_t);
begin
  for i : 0 .. LINES do
    if i < tags_of(s) then
      alias t : (queue[s].base + i) % TAGS do
        assert "a freed tag has no line in the buffer" !buffer[t].valid;
        undefine owner[t];
        undefine tag_memory[t];
        undefine returned[t];
      end;
    end;
  end;
  queue[s].freed := true;
end;

function holds_slot(s : slot_t) : boolean;
begin
  return (port.valid & port.data.slot = s) |
         (offer.valid & offer.data.slot = s) |
         (align.valid & align.data.slot = s) |
         (hold.valid & hold.data.slot = s) |
         (distribution.valid & distribution.data.slot = s) |
         (exists t : tag_t do buffer[t].valid & buffer[t].data.slot = s end) |
         (exists t : tag_t do !isundefined(owner[t]) & owner[t] = s end) |
         (exists i : 0 .. SKID do i < fill & fifo[i].slot = s end);
end;

-- RETIREMENT
-- The oldest entry leaves and the others move up one position. The tags are
-- renumbered from the oldest load, so that equal states compare equal.
procedure retire();
var
  shift : tag_t;
  found : boolean;
  new_owner  : array [tag_t] of slot_t;
  new_memory : array [tag_t] of memory_t;
  new_return : array [tag_t] of boolean;
  new_buffer : array [tag_t] of stage_t;
begin
  assert "a finished micro-op leaves no line behind" !holds_slot(0);
  for s : 0 .. SLOTS - 2 do
    queue[s] := queue[s + 1];
  end;
  undefine queue[SLOTS - 1];
  count := count - 1;

  if offer.valid then offer.data.slot := offer.data.slot - 1; end;
  if port.valid then port.data.slot := port.data.slot - 1; end;
  if align.valid then align.data.slot := align.data.slot - 1; end;
  if hold.valid then hold.data.slot := hold.data.slot - 1; end;
  if distribution.valid then distribution.data.slot := distribution.data.slot - 1; end;
  for i : 0 .. SKID do
    if i < fill then fifo[i].slot := fifo[i].slot - 1; end;
  end;
  for t : tag_t do
    if buffer[t].valid then buffer[t].data.slot := buffer[t].data.slot - 1; end;
    if !isundefined(owner[t]) then owner[t] := owner[t] - 1; end;
  end;

  found := false;
  shift := tail_tag;
  for s : slot_t do
    if s < count & !found then
      if queue[s].kind != ACCESS & !queue[s].freed then
        shift := queue[s].base;
        found := true;
      end;
    end;
  end;
  for t : tag_t do
    alias from : (t + shift) % TAGS do
      if isundefined(owner[from]) then
        undefine new_owner[t];
        undefine new_memory[t];
        undefine new_return[t];
      else
        new_owner[t] := owner[from];
        new_memory[t] := tag_memory[from];
        new_return[t] := returned[from];
      end;
      new_buffer[t] := buffer[from];
    end;
  end;
  owner := new_owner;
  tag_memory := new_memory;
  returned := new_return;
  buffer := new_buffer;
  if offer.valid then offer.tag := (offer.tag + TAGS - shift) % TAGS; end;
  if port.valid then port.tag := (port.tag + TAGS - shift) % TAGS; end;
  if drain.valid then drain.tag := (drain.tag + TAGS - shift) % TAGS; end;
  tail_tag := (tail_tag + TAGS - shift) % TAGS;
  for s : slot_t do
    if s < count then
      if queue[s].kind != ACCESS then
        queue[s].base := (queue[s].base + TAGS - shift) % TAGS;
      end;
    end;
  end;
end;

-- BANK WRITE
procedure bank_write(data : register_line_t);
begin
  assert "a bank write belongs to a load in flight"
    data.slot < count & queue[data.slot].kind != ACCESS;
  assert "each register line is written once" !queue[data.slot].written[data.line];
  for o : slot_t do
    if o < data.slot & queue[o].target = queue[data.slot].target then
      if queue[o].kind = ACCESS then
        assert "no load line is written before an older access is done" queue[o].done;
      else
        assert "no load line is written before an older load into the register" lane_done(o);
      end;
    end;
  end;
  queue[data.slot].written[data.line] := true;
end;

startstate
begin
  for s : slot_t do
    undefine queue[s];
  end;
  count := 0;
  tail_tag := 0;
  for t : tag_t do
    undefine owner[t];
    undefine tag_memory[t];
    undefine returned[t];
    buffer[t].valid := false;
    undefine buffer[t].data;
  end;
  offer.valid := false;
  undefine offer.tag;
  undefine offer.data;
  ld_ready := true;
  port.valid := false;
  undefine port.tag;
  undefine port.data;
  drain.valid := false;
  undefine drain.tag;
  align.valid := false;
  undefine align.data;
  hold.valid := false;
  undefine hold.data;
  distribution.valid := false;
  undefine distribution.data;
  ready_copy := true;
  for i : 0 .. SKID do
    undefine fifo[i];
  end;
  fill := 0;
  lane_ready := true;
  lost := 0;
end;

-- DISPATCH
-- An entry that appears between two edges is the same as one written at
-- the next edge, so dispatch needs no clock of its own.
ruleset kind : kind_t; target : register_t do
rule "dispatch"
  dispatch_ready()
==>
begin
  alias e : queue[count] do
    e.kind := kind;
    e.target := target;
    if kind = ACCESS then
      e.done := false;
    else
      e.base := tail_tag;
      e.may_write := false;
      e.next := 0;
      e.freed := false;
      for l : line_t do
        e.left[l] := false;
        e.written[l] := false;
      end;
      for i : 0 .. LINES do
        if i < LINES | kind = MISALIGNED then
          alias t : (tail_tag + i) % TAGS do
            assert "a tag is allocated to one load at a time" isundefined(owner[t]);
            owner[t] := count;
            tag_memory[t] := i;
            returned[t] := false;
          end;
        end;
      end;
      cover "a load's tags wrap around the window" tail_tag + LINES >= TAGS;
      cover "two misaligned loads are in flight"
        kind = MISALIGNED & exists s : slot_t do s < count & queue[s].kind = MISALIGNED end;
      tail_tag := (tail_tag + (kind = ALIGNED ? LINES : LINES + 1)) % TAGS;
    end;
  end;
  count := count + 1;
end;
end;

-- ONE CLOCK EDGE
-- The environment picks a new cache offer, whether the oldest access
-- finishes, and whether the lane's bank write loses this cycle.
ruleset pick : 0 .. TAGS; finish : boolean; lose : boolean do
rule "clock"
  (!lose | (fill > 0 & lost < MAX_LOST)) &
  (!finish | exists s : slot_t do s < count & queue[s].kind = ACCESS & !queue[s].done end) &
  (pick = TAGS | can_offer(pick))
==>
var
  transfer   : boolean;
  blocked    : boolean;
  advance    : boolean;
  stage_free : boolean;
  read_now   : boolean;
  chosen     : boolean;
  new_port   : port_t;
  new_align  : stage_t;
  new_hold   : stage_t;
  new_dist   : distribution_t;
  new_may    : array [slot_t] of boolean;
  data       : memory_line_t;
begin
  -- registered state of the last edge
  blocked := !ready_copy;
  advance := align.valid & !blocked;
  if advance & !WAIT_IN_BUFFER then
    advance := queue[align.data.slot].may_write;
  end;
  stage_free := !align.valid | advance;
  read_now := drain.valid & stage_free;   -- else the drain is cancelled
  transfer := offer.valid & ld_ready;
  for s : slot_t do
    if s < count then
      if queue[s].kind != ACCESS then
        new_may[s] := hazard_free(s);
      end;
    end;
  end;

  -- ALIGNER
  new_hold := hold;
  new_dist.valid := false;
  undefine new_dist.data;
  new_align.valid := false;
  undefine new_align.data;
  if advance then
    data := align.data;
    if queue[data.slot].kind = ALIGNED then
      new_dist.valid := true;
      new_dist.data.slot := data.slot;
      new_dist.data.line := data.memory;
    elsif data.memory = 0 then
      assert "the hold register is free for a new misaligned load" !hold.valid;
      new_hold.valid := true;
      new_hold.data := data;
    else
      assert "the hold register has the previous line of the same load"
        hold.valid & hold.data.slot = data.slot & hold.data.memory + 1 = data.memory;
      new_dist.valid := true;
      new_dist.data.slot := data.slot;
      new_dist.data.line := data.memory - 1;
      if data.memory < LINES then
        new_hold.data := data;
      else
        new_hold.valid := false;
        undefine new_hold.data;
      end;
    end;
  elsif align.valid then
    new_align := align;
  end;

  -- PORT REGISTER
  new_port := port;
  if port.valid then
    assert "a returned tag belongs to a load in flight" !isundefined(owner[port.tag]);
    assert "a tag names the load that owns it"
      owner[port.tag] = port.data.slot & tag_memory[port.tag] = port.data.memory;
    if drain.valid then
      assert "the cache is held while the port register waits" !transfer;
      cover "a drain read holds a line in the port register" true;
    else
      if stage_free & (queue[port.data.slot].may_write | !WAIT_IN_BUFFER) &
         line_in_order(port.data) then
        new_align.valid := true;
        new_align.data := port.data;
        if queue[port.data.slot].kind = MISALIGNED then
          queue[port.data.slot].next := queue[port.data.slot].next + 1;
        end;
      else
        cover "a line waits in the buffer for an older access to its register"
          !queue[port.data.slot].may_write;
        assert "a buffer entry holds one line at a time" !buffer[port.tag].valid;
        buffer[port.tag].valid := true;
        buffer[port.tag].data := port.data;
      end;
      new_port.valid := false;
      undefine new_port.tag;
      undefine new_port.data;
    end;
  end;
  if transfer then
    assert "the port register is free when a line is taken" !new_port.valid;
    new_port := offer;
    returned[offer.tag] := true;
  end;

  -- BUFFER DRAIN
  if read_now then
    assert "a drain reads a buffered line" buffer[drain.tag].valid;
    new_align := buffer[drain.tag];
    cover "a buffered misaligned line drains into the aligner"
      queue[new_align.data.slot].kind = MISALIGNED;
    if queue[new_align.data.slot].kind = MISALIGNED then
      queue[new_align.data.slot].next := queue[new_align.data.slot].next + 1;
    end;
    buffer[drain.tag].valid := false;
    undefine buffer[drain.tag].data;
  end;
  cover "a drain is cancelled because the align register is held" drain.valid & !read_now;
  drain.valid := false;
  undefine drain.tag;

  -- DISTRIBUTION REGISTER TO THE LANE
  if distribution.valid then
    queue[distribution.data.slot].left[distribution.data.line] := true;
  end;

  -- LANE PORT, SKID AND BANK WRITE
  if fill > 0 & !lose then
    bank_write(fifo[0]);
    for i : 0 .. SKID - 1 do
      fifo[i] := fifo[i + 1];
    end;
    undefine fifo[SKID];
    fill := fill - 1;
    lost := 0;
  elsif lose then
    lost := lost + 1;
  else
    lost := 0;
  end;
  if distribution.valid then
    assert "the lane has room for every line sent to it" fill <= SKID;
    fifo[fill] := distribution.data;
    fill := fill + 1;
    cover "the lane port register and both skid entries hold lines" fill = SKID + 1;
  end;
  ready_copy := lane_ready;
  lane_ready := fill <= READY_LIMIT;

  port := new_port;
  align := new_align;
  hold := new_hold;
  distribution := new_dist;

  -- OLDEST ACCESS FINISHES
  if finish then
    chosen := false;
    for s : slot_t do
      if !chosen & s < count then
        if queue[s].kind = ACCESS & !queue[s].done then
          queue[s].done := true;
          chosen := true;
        end;
      end;
    end;
  end;
  for s : slot_t do
    if s < count then
      if queue[s].kind != ACCESS then
        queue[s].may_write := new_may[s];
      end;
    end;
  end;

  -- TAGS RETURN
  for s : slot_t do
    if s < count then
      if queue[s].kind != ACCESS & !queue[s].freed & load_done(s) then
        if !TAGS_IN_ORDER |
           forall o : slot_t do o >= s | queue[o].kind = ACCESS | queue[o].freed end then
          free_tags(s);
        end;
      end;
    end;
  end;

  -- DRAIN CHOICE FOR THE NEXT CYCLE
  -- No drain starts while a lane's ready copy is low.
  if !blocked then
    chosen := false;
    for s : slot_t do
      for m : memory_t do
        if !chosen & s < count then
          if queue[s].kind != ACCESS & !queue[s].freed & queue[s].may_write then
            if m < tags_of(s) then
              alias t : (queue[s].base + m) % TAGS do
                if buffer[t].valid then
                  if line_in_order(buffer[t].data) then
                    chosen := true;
                    drain.valid := true;
                    drain.tag := t;
                  end;
                end;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  ld_ready := !drain.valid | !DRAIN_HOLDS_PORT;

  -- CACHE OFFER FOR THE NEXT CYCLE
  if pick < TAGS then
    offer.valid := true;
    offer.tag := pick;
    offer.data.slot := owner[pick];
    offer.data.memory := tag_memory[pick];
  elsif transfer then
    offer.valid := false;
    undefine offer.tag;
    undefine offer.data;
  end;

  -- COMPLETION
  if count > 0 then
    if entry_done(0) & (queue[0].kind = ACCESS | (lane_done(0) & queue[0].freed)) then
      retire();
    end;
  end;
end;
end;

invariant "a buffered line belongs to its tag's load"
  forall t : tag_t do
    buffer[t].valid ->
      (!isundefined(owner[t]) & buffer[t].data.slot = owner[t] & buffer[t].data.memory = tag_memory[t])
  end;

invariant "the hold register belongs to the oldest misaligned load"
  hold.valid -> (hold.data.slot < count & queue[hold.data.slot].kind = MISALIGNED &
                 forall o : slot_t do o >= hold.data.slot | !taking_lines(o) end);

liveness "every micro-op completes" count = 0;
