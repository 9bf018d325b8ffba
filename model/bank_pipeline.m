-- SIZES
const
  NUM_ATOMICS : 3;
  QUEUE_DEPTH : 2;
  MISS_SLOTS : 2;
  PUSH_DEPTH : 2;
  MAX_EPOCH : 3;

-- FIXES
-- Each one set to false brings back the rule as first planned, and the
-- counterexample run of model.mk expects the check to fail.
  FORWARD_LINE : true;
  JOIN_BY_INDEX : true;
  FLUSH_FORWARD_BY_EPOCH : true;
  FILL_WAITS_FOR_PUSH : true;
  FILL_WAITS_FOR_STAGED_WRITE : true;
  RESERVE_PUSH_AT_ISSUE : true;
  FLUSH_CHECKS_TAG_EPOCH : true;

type
  AtomicId : 0..NUM_ATOMICS-1;
  AtomicCount : 0..NUM_ATOMICS;
  Index : 0..1;
  Tag : 0..1;
  Word : 0..1;
  Epoch : 0..MAX_EPOCH;
  Parity : 0..1;
  Slot : 0..MISS_SLOTS-1;
  SlotChoice : 0..MISS_SLOTS;
  WordValue : array [AtomicId] of boolean;
  LineData : array [Word] of WordValue;

  Atomic : record
    index : Index;
    tag : Tag;
    word : Word;
    epoch : Epoch;
  end;

  MacroLine : record
    valid : boolean;
    tag : Tag;
    dirty : boolean;
    epoch : Epoch;
    data : LineData;
  end;

  EntryKind : enum { ATOMIC_ENTRY, MARKER };
  QueueEntry : record
    kind : EntryKind;
    id : AtomicId;
    epoch : Epoch;
  end;

  OpKind : enum { ATOMIC_READ, FILL_REISSUE, FLUSH_READ };
  Op : record
    valid : boolean;
    kind : OpKind;
    id : AtomicId;
    index : Index;
    from_miss : boolean;
    slot : Slot;
    reserved : boolean;
    line : MacroLine;
    hit : boolean;
    newer_write : boolean;
    writes : boolean;
    result : MacroLine;
  end;

  MissState : enum { FREE, WAITING, HELD, REQUESTED, FILLED, IN_PIPE };
  MissEntry : record
    state : MissState;
    id : AtomicId;
    fill : LineData;
  end;

  PushEntry : record
    index : Index;
    tag : Tag;
    data : LineData;
    epoch : Epoch;
  end;

  Pending : record
    valid : boolean;
    data : LineData;
  end;

var
  -- BANK
  odd_cycle : boolean;
  queue_count : 0..QUEUE_DEPTH;
  queue : array [0..QUEUE_DEPTH-1] of QueueEntry;
  macro : array [Index] of MacroLine;
  map : array [Parity] of array [Index] of boolean;
  first : Op;
  second : Op;
  third : Op;
  last_read_flush : boolean;
  miss : array [Slot] of MissEntry;
  push_count : 0..PUSH_DEPTH;
  push : array [0..PUSH_DEPTH-1] of PushEntry;
  marker_seen : boolean;
  closed_epoch : Epoch;
  reported : boolean;

  -- MEMORY PORT
  staged_valid : boolean;
  staged : PushEntry;
  fill_request_valid : boolean;
  fill_request_slot : Slot;

  -- HOST MEMORY
  latest : array [Index] of array [Tag] of LineData;
  durable : array [Index] of array [Tag] of LineData;
  pending : array [Index] of array [Tag] of array [Parity] of Pending;
  fill_pending : array [Slot] of Pending;

  -- SEQUENCER
  open_epoch : Epoch;
  open_has_atomic : boolean;

  -- REFERENCE STATE
  next_id : AtomicCount;
  atom : array [AtomicId] of Atomic;
  applied_count : AtomicCount;

-- REFERENCE FUNCTIONS

function expected_word(id : AtomicId) : WordValue;
var value : WordValue;
begin
  for g : AtomicId do
    value[g] := g < id & atom[g].index = atom[id].index & atom[g].tag = atom[id].tag
                & atom[g].word = atom[id].word;
  end;
  return value;
end;

function epoch_image(index : Index; tag : Tag; epoch : Epoch) : LineData;
var image : LineData;
begin
  for w : Word do
    for g : AtomicId do
      image[w][g] := false;
      if g < next_id then
        image[w][g] := atom[g].index = index & atom[g].tag = tag & atom[g].word = w
                       & atom[g].epoch <= epoch;
      end;
    end;
  end;
  return image;
end;

function empty_line() : LineData;
var data : LineData;
begin
  for w : Word do
    for g : AtomicId do
      data[w][g] := false;
    end;
  end;
  return data;
end;

-- LOOKUPS

function push_reservations() : 0..3;
var count : 0..3;
begin
  count := 0;
  if first.valid then if first.reserved then count := count + 1; end; end;
  if second.valid then if second.reserved then count := count + 1; end; end;
  return count;
end;

function push_room_at_issue() : boolean;
begin
  return !RESERVE_PUSH_AT_ISSUE | push_count + push_reservations() < PUSH_DEPTH;
end;

function push_holds_line(index : Index; tag : Tag) : boolean;
begin
  return exists i : 0..PUSH_DEPTH-1 do
    i < push_count & push[i].index = index & push[i].tag = tag
  endexists;
end;

function miss_free_slot() : SlotChoice;
begin
  for s : Slot do
    if miss[s].state = FREE then
      return s;
    end;
  end;
  return MISS_SLOTS;
end;

-- an entry is the head of its index when no older entry waits on that index
function miss_head(s : Slot) : boolean;
begin
  return miss[s].state != FREE
    & forall o : Slot do
        o = s | miss[o].state = FREE | atom[miss[o].id].index != atom[miss[s].id].index
        | miss[o].id > miss[s].id
      endforall;
end;

function miss_matches(id : AtomicId) : boolean;
begin
  return exists s : Slot do
    miss[s].state != FREE & atom[miss[s].id].index = atom[id].index
    & (JOIN_BY_INDEX | atom[miss[s].id].tag = atom[id].tag)
  endexists;
end;

function flush_in_flight(index : Index) : boolean;
begin
  return (first.valid & first.kind = FLUSH_READ & first.index = index)
       | (third.valid & third.kind = FLUSH_READ & third.index = index);
end;

function holds_epoch(epoch : Epoch) : boolean;
begin
  return (exists i : 0..QUEUE_DEPTH-1 do
            i < queue_count & queue[i].kind = ATOMIC_ENTRY & atom[queue[i].id].epoch = epoch
          endexists)
    | (first.valid & (first.kind = FLUSH_READ | atom[first.id].epoch = epoch))
    | (second.valid & (second.kind = FLUSH_READ | atom[second.id].epoch = epoch))
    | (third.valid & third.kind = FLUSH_READ)
    | (third.valid & third.kind != FLUSH_READ & atom[third.id].epoch = epoch)
    | (exists s : Slot do miss[s].state != FREE & atom[miss[s].id].epoch = epoch endexists)
    | (exists i : 0..PUSH_DEPTH-1 do i < push_count & push[i].epoch = epoch endexists)
    | (staged_valid & staged.epoch = epoch);
end;

procedure clear_op(var op : Op);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.id;
  undefine op.index;
  undefine op.from_miss;
  undefine op.slot;
  undefine op.reserved;
  undefine op.line;
  undefine op.hit;
  undefine op.newer_write;
  undefine op.writes;
  undefine op.result;
end;

procedure queue_pop();
begin
  for i := 1 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      queue[i - 1] := queue[i];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure push_line(index : Index; tag : Tag; data : LineData; epoch : Epoch);
begin
  if push_count = PUSH_DEPTH then
    error "push buffer overflow at apply";
  end;
  if marker_seen & reported & epoch = closed_epoch then
    error "write for an epoch already reported flushed";
  end;
  for w : Word do
    for g : AtomicId do
      if data[w][g] then
        if atom[g].index != index | atom[g].tag != tag | atom[g].word != w then
          error "pushed line holds another line's update";
        end;
        if atom[g].epoch > epoch then
          error "pushed line carries a newer epoch's update";
        end;
      end;
    end;
  end;
  push[push_count].index := index;
  push[push_count].tag := tag;
  push[push_count].data := data;
  push[push_count].epoch := epoch;
  push_count := push_count + 1;
end;

procedure push_pop();
begin
  for i := 1 to PUSH_DEPTH - 1 do
    if i < push_count then
      push[i - 1] := push[i];
    end;
  end;
  push_count := push_count - 1;
  undefine push[push_count];
end;

procedure free_miss(s : Slot);
begin
  miss[s].state := FREE;
  undefine miss[s].id;
  undefine miss[s].fill;
end;

-- READ SLOT

procedure issue();
var chosen : SlotChoice;
var flush_index : Index;
var flush_wanted : boolean;
begin
  flush_wanted := marker_seen & !reported
    & exists i : Index do map[closed_epoch % 2][i] endexists;

  -- flush read every other read slot
  if flush_wanted & !last_read_flush then
    last_read_flush := true;
    if push_room_at_issue() then
      flush_index := 0;
      if !map[closed_epoch % 2][0] then
        flush_index := 1;
      end;
      map[closed_epoch % 2][flush_index] := false;
      first.valid := true;
      first.kind := FLUSH_READ;
      first.index := flush_index;
      first.reserved := RESERVE_PUSH_AT_ISSUE;
    end;
    return;
  end;
  last_read_flush := false;

  -- miss buffer entry whose turn has come
  chosen := MISS_SLOTS;
  for s : Slot do
    if chosen = MISS_SLOTS & miss_head(s) & (miss[s].state = FILLED | miss[s].state = WAITING) then
      chosen := s;
    end;
  end;
  if chosen != MISS_SLOTS then
    if push_room_at_issue() then
      first.valid := true;
      if miss[chosen].state = FILLED then
        first.kind := FILL_REISSUE;
      else
        first.kind := ATOMIC_READ;
      end;
      first.id := miss[chosen].id;
      first.index := atom[miss[chosen].id].index;
      first.from_miss := true;
      first.slot := chosen;
      first.reserved := RESERVE_PUSH_AT_ISSUE;
      miss[chosen].state := IN_PIPE;
    end;
    return;
  end;

  -- bank queue
  if queue_count = 0 then
    return;
  end;
  if queue[0].kind = MARKER then
    if marker_seen & !reported then
      error "close marker before the previous flush finished";
    end;
    marker_seen := true;
    closed_epoch := queue[0].epoch;
    reported := false;
    queue_pop();
    return;
  end;
  chosen := miss_free_slot();
  if chosen = MISS_SLOTS then
    -- full miss buffer stalls the queue
    return;
  end;
  if miss_matches(queue[0].id) then
    miss[chosen].state := WAITING;
    miss[chosen].id := queue[0].id;
    queue_pop();
    return;
  end;
  if push_room_at_issue() then
    first.valid := true;
    first.kind := ATOMIC_READ;
    first.id := queue[0].id;
    first.index := atom[queue[0].id].index;
    first.from_miss := false;
    first.reserved := RESERVE_PUSH_AT_ISSUE;
    queue_pop();
  end;
end;

-- APPLY

procedure apply();
var line : MacroLine;
var word : Word;
var old : WordValue;
begin
  if !second.valid then
    return;
  end;
  line := second.line;

  switch second.kind
  case FLUSH_READ:
    if line.valid & line.dirty & (!FLUSH_CHECKS_TAG_EPOCH | line.epoch = closed_epoch) then
      push_line(second.index, line.tag, line.data, closed_epoch);
      if FLUSH_FORWARD_BY_EPOCH & second.newer_write then
        second.writes := false;
      else
        second.writes := true;
        second.result := line;
        second.result.dirty := false;
        undefine second.result.epoch;
      end;
    else
      second.writes := false;
    end;

  case ATOMIC_READ, FILL_REISSUE:
    alias atomic : atom[second.id] do
    if !second.hit then
      -- victim goes out before the fill is written
      if line.valid & line.dirty then
        push_line(second.index, line.tag, line.data, line.epoch);
        map[line.epoch % 2][second.index] := false;
      end;
      second.writes := false;
    else
      -- copy on write
      if line.dirty & line.epoch < atomic.epoch & !flush_in_flight(second.index) then
        push_line(second.index, line.tag, line.data, line.epoch);
        map[line.epoch % 2][second.index] := false;
      end;
      if line.dirty & line.epoch > atomic.epoch then
        error "line dirty in a newer epoch than the atomic";
      end;

      word := atomic.word;
      old := line.data[word];
      if old[second.id] then
        error "atomic applied twice";
      end;
      if old != expected_word(second.id) then
        error "atomic sees a wrong old value";
      end;
      line.data[word][second.id] := true;
      line.dirty := true;
      line.epoch := atomic.epoch;
      map[atomic.epoch % 2][second.index] := true;
      second.writes := true;
      second.result := line;
      applied_count := applied_count + 1;
      if second.from_miss then
        free_miss(second.slot);
      end;
    end;
    end;
  end;
  second.reserved := false;
  third := second;
  clear_op(second);
end;

-- CORRECT AND TAG COMPARE

procedure correct();
var forward : boolean;
var chosen : SlotChoice;
begin
  if !first.valid then
    return;
  end;
  forward := third.valid & third.writes & third.index = first.index;

  switch first.kind
  case FLUSH_READ:
    first.newer_write := forward & third.kind != FLUSH_READ
                         & atom[third.id].epoch > closed_epoch;
    if forward & (!FLUSH_FORWARD_BY_EPOCH | !first.newer_write) then
      first.line := third.result;
    else
      first.line := macro[first.index];
    end;

  case FILL_REISSUE:
    first.line.valid := true;
    first.line.tag := atom[first.id].tag;
    first.line.dirty := false;
    first.line.data := miss[first.slot].fill;
    first.hit := true;
    undefine miss[first.slot].fill;

  case ATOMIC_READ:
    if forward & FORWARD_LINE then
      first.line := third.result;
    else
      first.line := macro[first.index];
    end;
    first.hit := first.line.valid & first.line.tag = atom[first.id].tag;
    if !first.hit then
      if first.from_miss then
        miss[first.slot].state := HELD;
      else
        chosen := miss_free_slot();
        if chosen = MISS_SLOTS then
          error "miss with no free miss slot";
        end;
        miss[chosen].state := HELD;
        miss[chosen].id := first.id;
        first.from_miss := true;
        first.slot := chosen;
      end;
    end;
  end;
  second := first;
  clear_op(first);
end;

-- WRITE SLOT

procedure write_back();
begin
  if !third.valid then
    return;
  end;
  if third.writes then
    if third.kind = FLUSH_READ then
      -- tag-only write
      if !macro[third.index].valid | macro[third.index].tag != third.result.tag
         | macro[third.index].data != third.result.data then
        error "clean-tag write over a line that changed since the flush read";
      end;
    end;
    macro[third.index] := third.result;
  end;
  clear_op(third);
end;

-- MEMORY PORT

procedure memory_port(write_ready : boolean; fill_accept : boolean; fill_return : SlotChoice);
begin
  -- write channel
  if staged_valid & write_ready then
    latest[staged.index][staged.tag] := staged.data;
    pending[staged.index][staged.tag][staged.epoch % 2].valid := true;
    pending[staged.index][staged.tag][staged.epoch % 2].data := staged.data;
    staged_valid := false;
    undefine staged;
  end;

  -- fill request accepted by memory
  if fill_request_valid & fill_accept then
    alias request : atom[miss[fill_request_slot].id] do
      if !(FILL_WAITS_FOR_STAGED_WRITE & staged_valid & staged.index = request.index
           & staged.tag = request.tag) then
        fill_pending[fill_request_slot].valid := true;
        fill_pending[fill_request_slot].data := latest[request.index][request.tag];
        fill_request_valid := false;
        undefine fill_request_slot;
      end;
    end;
  end;

  -- fill data
  if fill_return != MISS_SLOTS then
    if fill_pending[fill_return].valid then
      if miss[fill_return].state != REQUESTED then
        error "fill data for a slot that asked for none";
      end;
      miss[fill_return].state := FILLED;
      miss[fill_return].fill := fill_pending[fill_return].data;
      fill_pending[fill_return].valid := false;
      undefine fill_pending[fill_return].data;
    end;
  end;
end;

procedure memory_port_refill();
var chosen : SlotChoice;
begin
  if !staged_valid & push_count > 0 then
    staged_valid := true;
    staged := push[0];
    push_pop();
  end;

  if !fill_request_valid then
    chosen := MISS_SLOTS;
    for s : Slot do
      if chosen = MISS_SLOTS & miss[s].state = HELD then
        if !FILL_WAITS_FOR_PUSH | !push_holds_line(atom[miss[s].id].index, atom[miss[s].id].tag) then
          chosen := s;
        end;
      end;
    end;
    if chosen != MISS_SLOTS then
      miss[chosen].state := REQUESTED;
      fill_request_valid := true;
      fill_request_slot := chosen;
    end;
  end;
end;

-- FLUSH REPORT, BARRIER AND ACKNOWLEDGE

procedure report_flushed();
begin
  if marker_seen & !reported & !map[closed_epoch % 2][0] & !map[closed_epoch % 2][1]
     & !holds_epoch(closed_epoch) then
    reported := true;
    for i : Index do
      for t : Tag do
        if pending[i][t][closed_epoch % 2].valid then
          durable[i][t] := pending[i][t][closed_epoch % 2].data;
          pending[i][t][closed_epoch % 2].valid := false;
          undefine pending[i][t][closed_epoch % 2].data;
        end;
        if durable[i][t] != epoch_image(i, t, closed_epoch) then
          error "durable image of the epoch is wrong";
        end;
      end;
    end;
  end;
end;

-- START

startstate "bank after the tag sweep"
begin
  odd_cycle := false;
  queue_count := 0;
  undefine queue;
  for i : Index do
    macro[i].valid := false;
    undefine macro[i].tag;
    undefine macro[i].dirty;
    undefine macro[i].epoch;
    undefine macro[i].data;
    for p : Parity do
      map[p][i] := false;
    end;
    for t : Tag do
      latest[i][t] := empty_line();
      durable[i][t] := empty_line();
      for p : Parity do
        pending[i][t][p].valid := false;
        undefine pending[i][t][p].data;
      end;
    end;
  end;
  clear_op(first);
  clear_op(second);
  clear_op(third);
  last_read_flush := false;
  for s : Slot do
    free_miss(s);
    fill_pending[s].valid := false;
    undefine fill_pending[s].data;
  end;
  push_count := 0;
  undefine push;
  marker_seen := false;
  undefine closed_epoch;
  undefine reported;
  staged_valid := false;
  undefine staged;
  fill_request_valid := false;
  undefine fill_request_slot;
  open_epoch := 0;
  open_has_atomic := false;
  next_id := 0;
  undefine atom;
  applied_count := 0;
end;

-- SEQUENCER SIDE

ruleset i : Index; t : Tag; w : Word do
  rule "atomic arrives on the spine"
    next_id < NUM_ATOMICS & queue_count < QUEUE_DEPTH
  ==>
  begin
    atom[next_id].index := i;
    atom[next_id].tag := t;
    atom[next_id].word := w;
    atom[next_id].epoch := open_epoch;
    queue[queue_count].kind := ATOMIC_ENTRY;
    queue[queue_count].id := next_id;
    queue_count := queue_count + 1;
    next_id := next_id + 1;
    open_has_atomic := true;
  end;
end;

rule "epoch closes"
  open_has_atomic & queue_count < QUEUE_DEPTH & (!marker_seen | reported)
  & !(exists i : 0..QUEUE_DEPTH-1 do i < queue_count & queue[i].kind = MARKER endexists)
==>
begin
  if open_epoch = MAX_EPOCH then
    error "epoch range of the model too small";
  end;
  queue[queue_count].kind := MARKER;
  queue[queue_count].epoch := open_epoch;
  queue_count := queue_count + 1;
  open_epoch := open_epoch + 1;
  open_has_atomic := false;
end;

-- CLOCK

ruleset write_ready : boolean; fill_accept : boolean; fill_return : SlotChoice do
  rule "clock"
    true
  ==>
  begin
    memory_port(write_ready, fill_accept, fill_return);
    if odd_cycle then
      correct();
      write_back();
    else
      issue();
      apply();
    end;
    memory_port_refill();
    report_flushed();
    odd_cycle := !odd_cycle;
  end;
end;

-- PROPERTIES

function bank_done() : boolean;
begin
  return next_id = NUM_ATOMICS & applied_count = NUM_ATOMICS & queue_count = 0
    & !first.valid & !second.valid & !third.valid
    & (forall s : Slot do miss[s].state = FREE endforall)
    & push_count = 0 & !staged_valid & !fill_request_valid
    & !open_has_atomic & (!marker_seen | reported);
end;

liveness "every atomic is applied and every epoch flushed"
  bank_done();
