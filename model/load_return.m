const
  LINES                    : 2;       -- register lines of a load
  TAGS                     : 6;       -- tag window, and entries of the return buffer
  SLOTS                    : 3;       -- sequencer queue entries
  REGISTERS                : 2;
  SKID                     : 2;       -- lane skid entries behind the lane port register
  READY_LIMIT              : 1;       -- lane ready stays high while it holds at most this many lines
  MAX_LOST                 : 2;       -- consecutive cycles a lane load write may lose its bank
  TAGS_IN_ORDER            : true;    -- tags return to the window in dispatch order
  WAIT_IN_BUFFER           : true;    -- a load that may not write keeps its lines in the buffer
  OLDEST_MISALIGNED        : true;    -- only the oldest misaligned load takes lines
  CACHE_REPEATS            : false;   -- the cache may send a tag again right behind its first line
  DRAIN_HOLDS_PORT         : true;    -- ld_ready is low in the cycle of a drain read
  CLASSIFY_AT_ARRIVAL      : true;    -- a line is classified in its first cycle in the port register
  KEEP_CLASS               : true;    -- a held line keeps the class of its first cycle
  TAKEN_BITS               : true;    -- a tag whose line was taken makes a second line stray
  PORT_WAITS_LANDING       : true;    -- a live line waits through a landing instead of going to the buffer
  LANDING_HOLDS_PORT       : true;    -- ld_ready is low in a landing behind a held line
  DROP_IN_LANDING          : true;    -- a stray line is dropped in a landing cycle too
  WRITE_FLAG_AT_ALLOCATION : true;    -- a new load's write flag comes from the hazard compare

type
  slot_t      : 0 .. SLOTS - 1;     -- queue position, 0 is the oldest
  count_t     : 0 .. SLOTS;
  tag_t       : 0 .. TAGS - 1;
  tag_pick_t  : 0 .. TAGS;          -- TAGS for none
  tag_count_t : 0 .. TAGS + LINES + 1;
  register_t  : scalarset(REGISTERS);
  line_t      : 0 .. LINES - 1;
  memory_t    : 0 .. LINES;         -- memory line, LINES only in a misaligned load
  next_t      : 0 .. LINES + 1;
  flight_t    : 0 .. LINES + 3;
  fill_t      : 0 .. SKID + 1;
  lost_t      : 0 .. MAX_LOST;
  kind_t      : enum { ALIGNED, MISALIGNED, ACCESS };

  -- What a line is by the interface, fixed at its transfer. OWN is the
  -- first line of its tag since a load took the tag, and FIRST_EDGE such a
  -- line taken at the edge of that allocation, while in its first cycle.
  origin_t    : enum { OWN, FIRST_EDGE, REPEAT, STRAY };

  -- QUEUE ENTRY
  entry_t : record
    kind      : kind_t;
    target    : register_t;
    base      : tag_t;
    may_write : boolean;                     -- registered write flag
    unblocked : boolean;                     -- no older micro-op held the register at the last edge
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

  offer_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  port_t : record
    valid  : boolean;
    tag    : tag_t;
    first  : boolean;    -- first cycle in the port register
    kept   : boolean;    -- the line was its load's in every cycle so far
    origin : origin_t;
  end;

  buffer_entry_t : record
    valid     : boolean;
    drainable : boolean;   -- registered with the write flag of the cycle before
    data      : memory_line_t;
  end;

  stage_t : record
    valid : boolean;
    data  : memory_line_t;
  end;

  read_t : record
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

  dispatch_t : record
    valid  : boolean;
    kind   : kind_t;
    target : register_t;
  end;

var
  -- SEQUENCER
  waiting      : dispatch_t;                  -- dispatch register
  queue        : array [slot_t] of entry_t;
  count        : count_t;
  tail_tag     : tag_t;
  owner        : array [tag_t] of slot_t;     -- undefined while the tag is free
  tag_memory   : array [tag_t] of memory_t;
  returned     : array [tag_t] of boolean;    -- the tag's own line has been sent

  -- CACHE
  offer        : offer_t;

  -- SPINE LOAD PATH
  ld_ready     : boolean;
  port         : port_t;
  taken        : array [tag_t] of boolean;    -- undefined while the tag is free
  buffer       : array [tag_t] of buffer_entry_t;
  drain        : read_t;                      -- buffer read
  land         : read_t;                      -- read data into the align register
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

-- Compare against every older entry, as for a new entry at allocation.
function register_free(s : count_t; target : register_t) : boolean;
begin
  return forall o : slot_t do
    o >= s | queue[o].target != target | entry_done(o)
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

-- A line may enter the align stage when its load is aligned or, for a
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

function decode(t : tag_t) : memory_line_t;
var
  data : memory_line_t;
begin
  data.slot := owner[t];
  data.memory := tag_memory[t];
  return data;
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
  return !waiting.valid & count < SLOTS & tags_in_use() + LINES + 1 <= TAGS;
end;

function own_line(origin : origin_t) : boolean;
begin
  return origin = OWN | origin = FIRST_EDGE;
end;

procedure free_tags(s : slot_t);
begin
  for i : 0 .. LINES do
    if i < tags_of(s) then
      alias t : (queue[s].base + i) % TAGS do
        assert "a freed tag has no line in the load path"
          !buffer[t].valid & !(port.valid & port.tag = t & own_line(port.origin));
        undefine owner[t];
        undefine tag_memory[t];
        undefine returned[t];
        undefine taken[t];
        if port.valid & port.tag = t then
          port.origin := STRAY;
        end;
      end;
    end;
  end;
  queue[s].freed := true;
end;

function holds_slot(s : slot_t) : boolean;
begin
  return (align.valid & align.data.slot = s) |
         (hold.valid & hold.data.slot = s) |
         (distribution.valid & distribution.data.slot = s) |
         (exists t : tag_t do buffer[t].valid & buffer[t].data.slot = s end) |
         (exists t : tag_t do !isundefined(owner[t]) & owner[t] = s end) |
         (exists i : 0 .. SKID do i < fill & fifo[i].slot = s end);
end;

-- ALIGN STAGE
-- Memory line 0 of a misaligned load only fills the hold register, so it
-- moves on while the lanes hold the distribution register.
function align_moves() : boolean;
begin
  if !align.valid then
    return false;
  end;
  if !WAIT_IN_BUFFER & !queue[align.data.slot].may_write then
    return false;
  end;
  return ready_copy | (queue[align.data.slot].kind = MISALIGNED & align.data.memory = 0);
end;

function align_free() : boolean;
begin
  return !align.valid | align_moves();
end;

-- TAG DECODE
function port_live() : boolean;
begin
  if !port.valid | isundefined(owner[port.tag]) then
    return false;
  end;
  if TAKEN_BITS & taken[port.tag] then
    return false;
  end;
  if load_done(owner[port.tag]) then
    return false;
  end;
  if CLASSIFY_AT_ARRIVAL then
    return port.first | (KEEP_CLASS & port.kept);
  end;
  return true;
end;

-- DRAIN PICK
-- The oldest misaligned load's next line goes first, counting its lines
-- already read or landing.
function in_flight(s : slot_t) : flight_t;
var
  total : flight_t;
begin
  total := 0;
  if drain.valid then
    if owner[drain.tag] = s then total := total + 1; end;
  end;
  if land.valid then
    if owner[land.tag] = s then total := total + 1; end;
  end;
  return total;
end;

function misaligned_pick() : tag_pick_t;
var
  expected : flight_t;
begin
  for s : slot_t do
    if s < count then
      if taking_lines(s) & queue[s].may_write & (oldest_misaligned(s) | !OLDEST_MISALIGNED) then
        expected := queue[s].next + in_flight(s);
        if expected <= LINES then
          if buffer[(queue[s].base + expected) % TAGS].valid then
            return (queue[s].base + expected) % TAGS;
          end;
        end;
      end;
    end;
  end;
  return TAGS;
end;

function aligned_pick(t : tag_t) : boolean;
begin
  return buffer[t].valid & buffer[t].drainable &
         !(drain.valid & drain.tag = t) & !(land.valid & land.tag = t);
end;

-- No drain starts while the lanes hold the distribution stage, or in the
-- cycle of a cancelled landing. Among aligned lines the oldest load's
-- lowest line goes first, which is the lowest tag number while the window
-- does not wrap.
function drain_pick() : tag_pick_t;
var
  picked : tag_pick_t;
begin
  if !ready_copy | (land.valid & !align_free()) then
    return TAGS;
  end;
  picked := misaligned_pick();
  if picked < TAGS then
    return picked;
  end;
  for s : slot_t do
    if s < count then
      if queue[s].kind = ALIGNED & !queue[s].freed then
        for l : line_t do
          if picked = TAGS & aligned_pick((queue[s].base + l) % TAGS) then
            picked := (queue[s].base + l) % TAGS;
          end;
        end;
      end;
    end;
  end;
  return picked;
end;

-- CACHE
-- A line for a free tag is offered only for the tag at the window's tail.
-- It is the next load's line if that load takes the tag by the edge of the
-- transfer, which is the only way a line reaches the first edge after its
-- load's dispatch. A repeat comes only right behind the first copy, since a
-- later one meets the same taken bit.
function can_offer(t : tag_t) : boolean;
begin
  if offer.valid & offer.tag = t & !CACHE_REPEATS then
    return false;
  end;
  if isundefined(owner[t]) then
    return t = tail_tag;
  end;
  return !returned[t];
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
  new_taken  : array [tag_t] of boolean;
  new_buffer : array [tag_t] of buffer_entry_t;
begin
  assert "a finished micro-op leaves no line behind" !holds_slot(0);
  for s : 0 .. SLOTS - 2 do
    queue[s] := queue[s + 1];
  end;
  undefine queue[SLOTS - 1];
  count := count - 1;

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
        undefine new_taken[t];
      else
        new_owner[t] := owner[from];
        new_memory[t] := tag_memory[from];
        new_return[t] := returned[from];
        new_taken[t] := taken[from];
      end;
      new_buffer[t] := buffer[from];
    end;
  end;
  owner := new_owner;
  tag_memory := new_memory;
  returned := new_return;
  taken := new_taken;
  buffer := new_buffer;
  if offer.valid then offer.tag := (offer.tag + TAGS - shift) % TAGS; end;
  if port.valid then port.tag := (port.tag + TAGS - shift) % TAGS; end;
  if drain.valid then drain.tag := (drain.tag + TAGS - shift) % TAGS; end;
  if land.valid then land.tag := (land.tag + TAGS - shift) % TAGS; end;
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

-- ONE CLOCK EDGE
-- The environment picks the next cache offer, whether the oldest access
-- finishes, and whether the lane's bank write loses this cycle. Every
-- decision reads the state of the cycle before the edge.
procedure clock_edge(pick : tag_pick_t; finish : boolean; lose : boolean);
var
  transfer   : boolean;
  moves      : boolean;
  stage_free : boolean;
  cancel     : boolean;
  live       : boolean;
  go         : boolean;
  bypass     : boolean;
  write      : boolean;
  drop       : boolean;
  keep       : boolean;
  may        : boolean;
  in_order   : boolean;
  chosen     : boolean;
  picked     : tag_pick_t;
  new_ready  : boolean;
  new_port   : port_t;
  new_drain  : read_t;
  new_land   : read_t;
  new_align  : stage_t;
  new_hold   : stage_t;
  new_dist   : distribution_t;
  new_may    : array [slot_t] of boolean;
  arrival    : memory_line_t;
  data       : memory_line_t;
begin
  -- REGISTERED STATE OF THE LAST EDGE
  moves := align_moves();
  stage_free := !align.valid | moves;
  cancel := land.valid & !stage_free;
  transfer := offer.valid & ld_ready;
  for s : slot_t do
    if s < count then
      if queue[s].kind != ACCESS then
        new_may[s] := register_free(s, queue[s].target);
      end;
    end;
  end;

  -- BYPASS SELECT
  live := port_live();
  may := false;
  in_order := false;
  if live then
    arrival := decode(port.tag);
    may := queue[arrival.slot].may_write;
    in_order := line_in_order(arrival);
  end;
  if PORT_WAITS_LANDING then
    go := port.valid & !drain.valid & !land.valid;
    bypass := go & live & stage_free & (may | !WAIT_IN_BUFFER) & in_order;
    keep := port.valid & (drain.valid | (land.valid & live));
  else
    go := port.valid & !drain.valid;
    bypass := go & live & !land.valid & stage_free & (may | !WAIT_IN_BUFFER) & in_order;
    keep := port.valid & drain.valid;
  end;
  write := go & live & !bypass;
  if DROP_IN_LANDING then
    drop := port.valid & !drain.valid & !live;
  else
    drop := go & !live;
  end;

  -- DRAIN PICK AND LD_READY
  picked := drain_pick();
  new_ready := (picked = TAGS | !DRAIN_HOLDS_PORT) &
               !(PORT_WAITS_LANDING & LANDING_HOLDS_PORT & drain.valid & !cancel & port.valid);

  -- ALIGNER
  new_hold := hold;
  new_dist.valid := false;
  undefine new_dist.data;
  new_align.valid := false;
  undefine new_align.data;
  if moves then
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

  -- LANDING
  if land.valid & !cancel then
    assert "a landing reads a buffered line" buffer[land.tag].valid;
    new_align.valid := true;
    new_align.data := buffer[land.tag].data;
    cover "a buffered misaligned line drains into the aligner"
      queue[new_align.data.slot].kind = MISALIGNED;
    if queue[new_align.data.slot].kind = MISALIGNED then
      queue[new_align.data.slot].next := queue[new_align.data.slot].next + 1;
    end;
    buffer[land.tag].valid := false;
    undefine buffer[land.tag].drainable;
    undefine buffer[land.tag].data;
  end;
  cover "a landing is cancelled because the align register is held" cancel;

  -- PORT REGISTER
  if port.valid then
    if own_line(port.origin) then
      assert "the line of a load in flight is never dropped" keep | bypass | write;
    elsif bypass | write then
      assert "a repeated tag never replaces the first line of its tag" port.origin != REPEAT;
      assert "a stray line is never taken by a load dispatched after it" false;
    else
      assert "a stray line is dropped and flagged" keep | drop;
    end;
    assert "the cache is held while the port register waits" !(keep & ld_ready);
    cover "a drain read holds a line in the port register" drain.valid;
    cover "back-to-back drain reads hold a line in the port register"
      drain.valid & land.valid & !port.first;
    cover "a live line waits in the port register through a landing" land.valid & live;
    cover "a repeated tag is dropped while its first line is buffered"
      !CACHE_REPEATS | (drop & port.origin = REPEAT & buffer[port.tag].valid);
    cover "a stray line is dropped after a younger load took its tag"
      drop & !isundefined(owner[port.tag]) & port.origin = STRAY;
    cover "a line at the first edge after the dispatch of its load goes straight on"
      bypass & port.origin = FIRST_EDGE;
  end;
  if bypass then
    new_align.valid := true;
    new_align.data := arrival;
    if queue[arrival.slot].kind = MISALIGNED then
      queue[arrival.slot].next := queue[arrival.slot].next + 1;
    end;
    taken[port.tag] := true;
  elsif write then
    assert "a line is written into the buffer only when it cannot go straight on"
      !(queue[arrival.slot].unblocked & in_order & stage_free);
    cover "a line waits in the buffer for an older access to its register" !may;
    assert "a buffer entry holds one line at a time" !buffer[port.tag].valid;
    buffer[port.tag].valid := true;
    buffer[port.tag].data := arrival;
    taken[port.tag] := true;
  end;
  if keep then
    new_port := port;
    new_port.first := false;
    new_port.kept := live;
    if port.origin = FIRST_EDGE then
      new_port.origin := OWN;
    end;
  else
    new_port.valid := false;
    undefine new_port.tag;
    undefine new_port.first;
    undefine new_port.kept;
    undefine new_port.origin;
  end;
  if transfer then
    new_port.valid := true;
    new_port.tag := offer.tag;
    new_port.first := true;
    undefine new_port.kept;
    undefine new_port.origin;
  end;

  -- DRAINABLE VECTOR
  for t : tag_t do
    if buffer[t].valid then
      buffer[t].drainable := queue[owner[t]].kind = ALIGNED & queue[owner[t]].may_write;
    end;
  end;

  -- DRAIN PIPELINE
  new_land.valid := false;
  undefine new_land.tag;
  if drain.valid & !cancel then
    new_land := drain;
  end;
  new_drain.valid := false;
  undefine new_drain.tag;
  if picked < TAGS then
    new_drain.valid := true;
    new_drain.tag := picked;
  end;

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
  drain := new_drain;
  land := new_land;
  ld_ready := new_ready;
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
        queue[s].unblocked := new_may[s];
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

  -- CACHE OFFER FOR THE NEXT CYCLE
  if pick < TAGS then
    offer.valid := true;
    offer.tag := pick;
  elsif transfer then
    offer.valid := false;
    undefine offer.tag;
  end;

  -- COMPLETION
  if count > 0 then
    if entry_done(0) & (queue[0].kind = ACCESS | (lane_done(0) & queue[0].freed)) then
      retire();
    end;
  end;
end;

-- ALLOCATION
-- A micro-op is allocated at the edge after its dispatch transfer, and a
-- load takes its tags and its write flag at that edge.
procedure allocate(kind : kind_t; target : register_t; unblocked : boolean);
begin
  alias e : queue[count] do
    e.kind := kind;
    e.target := target;
    if kind = ACCESS then
      e.done := false;
    else
      e.base := tail_tag;
      e.unblocked := unblocked;
      e.may_write := unblocked & WRITE_FLAG_AT_ALLOCATION;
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
            taken[t] := false;
            if port.valid & port.tag = t & !port.first then
              cover "a stray line waits in the port register while a load takes its tag" true;
            end;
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

-- A line taken at an edge is classified against the tags as that edge
-- leaves them, so a line taken at the allocation edge is the load's.
procedure classify_transfer(allocated : boolean);
begin
  if port.valid & port.first then
    if isundefined(owner[port.tag]) then
      port.origin := STRAY;
    elsif returned[port.tag] then
      port.origin := REPEAT;
    else
      returned[port.tag] := true;
      if allocated & owner[port.tag] = count - 1 then
        port.origin := FIRST_EDGE;
      else
        port.origin := OWN;
      end;
    end;
  end;
end;

startstate
begin
  for s : slot_t do
    undefine queue[s];
  end;
  waiting.valid := false;
  undefine waiting.kind;
  undefine waiting.target;
  count := 0;
  tail_tag := 0;
  for t : tag_t do
    undefine owner[t];
    undefine tag_memory[t];
    undefine returned[t];
    undefine taken[t];
    buffer[t].valid := false;
    undefine buffer[t].drainable;
    undefine buffer[t].data;
  end;
  offer.valid := false;
  undefine offer.tag;
  ld_ready := true;
  port.valid := false;
  undefine port.tag;
  undefine port.first;
  undefine port.kept;
  undefine port.origin;
  drain.valid := false;
  undefine drain.tag;
  land.valid := false;
  undefine land.tag;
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
-- A micro-op taken at the last edge waits in the dispatch register, and the
-- next edge allocates it.
ruleset kind : kind_t; target : register_t do
rule "dispatch"
  dispatch_ready()
==>
begin
  waiting.valid := true;
  waiting.kind := kind;
  waiting.target := target;
end;
end;

ruleset pick : tag_pick_t; finish : boolean; lose : boolean do
rule "clock"
  (!lose | (fill > 0 & lost < MAX_LOST)) &
  (!finish | exists s : slot_t do s < count & queue[s].kind = ACCESS & !queue[s].done end) &
  (pick = TAGS | ((!offer.valid | ld_ready) & can_offer(pick)))
==>
var
  allocated : boolean;
  unblocked : boolean;
begin
  allocated := waiting.valid;
  if allocated then
    unblocked := register_free(count, waiting.target);
  end;
  clock_edge(pick, finish, lose);
  if allocated then
    allocate(waiting.kind, waiting.target, unblocked);
    waiting.valid := false;
    undefine waiting.kind;
    undefine waiting.target;
  end;
  classify_transfer(allocated);
end;
end;

invariant "a buffered line belongs to its tag's load"
  forall t : tag_t do
    buffer[t].valid ->
      (!isundefined(owner[t]) & taken[t] &
       buffer[t].data.slot = owner[t] & buffer[t].data.memory = tag_memory[t])
  end;

invariant "the hold register belongs to the oldest misaligned load"
  hold.valid -> (hold.data.slot < count & queue[hold.data.slot].kind = MISALIGNED &
                 forall o : slot_t do o >= hold.data.slot | !taking_lines(o) end);

liveness "every micro-op completes" count = 0;
