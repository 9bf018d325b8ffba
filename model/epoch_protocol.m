-- SIZES
const
  NUM_BANKS : 2;
  NUM_ATOMICS : 3;
  QUEUE_DEPTH : 2;
  PUSH_DEPTH : 2;
  WAIT_DEPTH : 3;
  BARRIER_DEPTH : 2;
  POWER_LOSSES : 1;
  CORE_RESETS : 1;
  MAX_EPOCH : 6;

-- FIXES
-- Each one set to false brings back the rule as first planned, and the
-- counterexample run of model.mk expects the check to fail.
  FILL_WAITS_FOR_PUSH : true;
  FILL_WAITS_FOR_STAGED_WRITE : true;
  CLOSE_MARKER_ON_SPINE : true;
  ACK_TAKEN_IN_POWER_LOSS : true;
  DISCARD_AFTER_ANSWERS : true;
  EVERY_ACCEPTED_LOGGED : true;
  REPLAY_ANSWERS_UNANSWERED : true;
  NO_FILL_AFTER_MEMORY_LOSS : true;
  BARRIER_AFTER_ANSWERS : true;

type
  AtomicId : 0..NUM_ATOMICS-1;
  AtomicCount : 0..NUM_ATOMICS;
  BankId : 0..NUM_BANKS-1;
  Tag : scalarset(2);
  LineId : record
    bank : BankId;
    tag : Tag;
  end;
  Epoch : 0..MAX_EPOCH;
  Parity : 0..1;
  Value : array [AtomicId] of boolean;

  EntryKind : enum { ATOMIC, MARKER };
  Entry : record
    kind : EntryKind;
    id : AtomicId;
    epoch : Epoch;
    respond : boolean;
  end;

  Queue : record
    count : 0..QUEUE_DEPTH;
    slot : array [0..QUEUE_DEPTH-1] of Entry;
  end;

  PushEntry : record
    tag : Tag;
    value : Value;
    epoch : Epoch;
  end;

  PushQueue : record
    count : 0..PUSH_DEPTH;
    slot : array [0..PUSH_DEPTH-1] of PushEntry;
  end;

  MissState : enum { NO_MISS, FILL_HELD, FILL_SENT };

  -- one index, two tags
  Bank : record
    queue : Queue;
    valid : boolean;
    tag : Tag;
    dirty : boolean;
    epoch : Epoch;
    value : Value;
    map : array [Parity] of boolean;
    miss : MissState;
    miss_tag : Tag;
    push : PushQueue;
    marker_seen : boolean;
    closed_epoch : Epoch;
    flushed : boolean;
  end;

  Command : enum { WRITE, BARRIER, DISCARD };
  Staged : record
    valid : boolean;
    command : Command;
    line : LineId;
    value : Value;
    epoch : Epoch;
  end;

  Closed : record
    epoch : Epoch;
    boundary : AtomicCount;
    flushed : array [BankId] of boolean;
    barrier : boolean;
  end;

  ClosedList : record
    count : 0..WAIT_DEPTH;
    slot : array [0..WAIT_DEPTH-1] of Closed;
  end;

  Pending : record
    valid : boolean;
    value : Value;
  end;

  Memory : record
    durable : array [BankId] of array [Tag] of Value;
    latest : array [BankId] of array [Tag] of Value;
    pending : array [BankId] of array [Tag] of array [Epoch] of Pending;
    barrier_count : 0..BARRIER_DEPTH;
    barrier : array [0..BARRIER_DEPTH-1] of Epoch;
    fill_valid : boolean;
    fill_bank : BankId;
    fill_value : Value;
    lost : boolean;
  end;

  Phase : enum { RUNNING, LOSS_DRAIN, LOSS_WAIT, LOSS_DISCARD, REPLAY,
                 RESET_SWEEP, RESET_DISCARD };
  PowerEvent : enum { QUIET, MEMORY_FIRST, FAIL_HIGH };

var
  -- ENGINE
  phase : Phase;
  intake_valid : boolean;
  intake_line : LineId;
  spine_valid : boolean;
  spine : Entry;
  bank : array [BankId] of Bank;
  response_valid : boolean;
  response_id : AtomicId;
  response_value : Value;
  staged : Staged;
  fill_request_valid : boolean;
  fill_request_line : LineId;
  discard_done : boolean;
  reset_discard_pending : boolean;
  open_epoch : Epoch;
  open_has_atomic : boolean;
  closed : ClosedList;
  log_tail : AtomicCount;
  log_head : AtomicCount;
  answered : array [AtomicId] of boolean;
  replay_next : AtomicCount;

  -- HOST MEMORY
  memory : Memory;

  -- ENVIRONMENT
  power_event : PowerEvent;
  memory_lost_in_event : boolean;
  power_losses_left : 0..POWER_LOSSES;
  core_resets_left : 0..CORE_RESETS;

  -- REFERENCE STATE
  next_id : AtomicCount;
  line_of : array [AtomicId] of LineId;
  responded : array [AtomicId] of boolean;
  request_lost : boolean;
  generation_first : AtomicCount;
  baseline : array [BankId] of array [Tag] of Value;

-- REFERENCE FUNCTIONS

function prefix(line : LineId; boundary : AtomicCount) : Value;
var image : Value;
begin
  image := baseline[line.bank][line.tag];
  for g : AtomicId do
    if g >= generation_first & g < boundary & g < next_id then
      if line_of[g].bank = line.bank & line_of[g].tag = line.tag then
        image[g] := true;
      end;
    end;
  end;
  return image;
end;

function durable_is_prefix(boundary : AtomicCount) : boolean;
var line : LineId;
begin
  for b : BankId do
    for t : Tag do
      line.bank := b;
      line.tag := t;
      if memory.durable[b][t] != prefix(line, boundary) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- QUEUES

procedure queue_put(var queue : Queue; entry : Entry);
begin
  assert queue.count < QUEUE_DEPTH "bank queue overflow";
  queue.slot[queue.count] := entry;
  queue.count := queue.count + 1;
end;

procedure queue_pop(var queue : Queue);
begin
  for i := 1 to QUEUE_DEPTH - 1 do
    if i < queue.count then
      queue.slot[i - 1] := queue.slot[i];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.slot[queue.count];
end;

procedure push_put(var push : PushQueue; tag : Tag; value : Value; epoch : Epoch);
begin
  assert push.count < PUSH_DEPTH "push buffer overflow";
  push.slot[push.count].tag := tag;
  push.slot[push.count].value := value;
  push.slot[push.count].epoch := epoch;
  push.count := push.count + 1;
end;

procedure push_pop(var push : PushQueue);
begin
  for i := 1 to PUSH_DEPTH - 1 do
    if i < push.count then
      push.slot[i - 1] := push.slot[i];
    end;
  end;
  push.count := push.count - 1;
  undefine push.slot[push.count];
end;

function push_holds_tag(b : BankId; tag : Tag) : boolean;
begin
  return exists i : 0..PUSH_DEPTH-1 do
    i < bank[b].push.count & bank[b].push.slot[i].tag = tag
  endexists;
end;

function push_holds_epoch(b : BankId; epoch : Epoch) : boolean;
begin
  return exists i : 0..PUSH_DEPTH-1 do
    i < bank[b].push.count & bank[b].push.slot[i].epoch = epoch
  endexists;
end;

function queue_holds_epoch(b : BankId; epoch : Epoch) : boolean;
begin
  return exists i : 0..QUEUE_DEPTH-1 do
    i < bank[b].queue.count & bank[b].queue.slot[i].kind = ATOMIC
    & bank[b].queue.slot[i].epoch = epoch
  endexists;
end;

function push_room(b : BankId) : boolean;
begin
  return bank[b].push.count < PUSH_DEPTH;
end;

-- ENGINE PROCEDURES

procedure clear_bank(b : BankId);
begin
  bank[b].queue.count := 0;
  undefine bank[b].queue.slot;
  bank[b].valid := false;
  undefine bank[b].tag;
  undefine bank[b].dirty;
  undefine bank[b].epoch;
  undefine bank[b].value;
  bank[b].map[0] := false;
  bank[b].map[1] := false;
  bank[b].miss := NO_MISS;
  undefine bank[b].miss_tag;
  bank[b].push.count := 0;
  undefine bank[b].push.slot;
  bank[b].marker_seen := false;
  undefine bank[b].closed_epoch;
  undefine bank[b].flushed;
end;

procedure clear_staged();
begin
  staged.valid := false;
  undefine staged.command;
  undefine staged.line;
  undefine staged.value;
  undefine staged.epoch;
end;

procedure drop_in_flight();
begin
  spine_valid := false;
  undefine spine;
  for b : BankId do
    clear_bank(b);
  end;
  response_valid := false;
  undefine response_id;
  undefine response_value;
  clear_staged();
  fill_request_valid := false;
  undefine fill_request_line;
  discard_done := false;
end;

procedure bank_sees_close(b : BankId; epoch : Epoch);
begin
  if bank[b].marker_seen & !bank[b].flushed then
    error "close before the previous flush finished";
  end;
  bank[b].marker_seen := true;
  bank[b].closed_epoch := epoch;
  bank[b].flushed := false;
end;

procedure close_epoch();
begin
  if open_epoch = MAX_EPOCH then
    error "epoch range of the model too small";
  end;
  closed.slot[closed.count].epoch := open_epoch;
  closed.slot[closed.count].boundary := log_head;
  for b : BankId do
    closed.slot[closed.count].flushed[b] := false;
  end;
  closed.slot[closed.count].barrier := false;
  closed.count := closed.count + 1;
  if CLOSE_MARKER_ON_SPINE then
    spine_valid := true;
    spine.kind := MARKER;
    spine.epoch := open_epoch;
  else
    for b : BankId do
      bank_sees_close(b, open_epoch);
    end;
  end;
  open_epoch := open_epoch + 1;
  open_has_atomic := false;
end;

function previous_flushed() : boolean;
begin
  return closed.count = 0
    | forall b : BankId do closed.slot[closed.count - 1].flushed[b] endforall;
end;

procedure retire_to(boundary : AtomicCount);
begin
  for g : AtomicId do
    if g >= log_tail & g < boundary then
      undefine answered[g];
    end;
  end;
  log_tail := boundary;
end;

procedure closed_pop();
begin
  for i := 1 to WAIT_DEPTH - 1 do
    if i < closed.count then
      closed.slot[i - 1] := closed.slot[i];
    end;
  end;
  closed.count := closed.count - 1;
  undefine closed.slot[closed.count];
end;

procedure engine_takes_ack(epoch : Epoch);
begin
  if reset_discard_pending then
    -- a barrier sent before the core reset
    return;
  end;
  if !ACK_TAKEN_IN_POWER_LOSS & (phase = LOSS_DRAIN | phase = LOSS_WAIT | phase = LOSS_DISCARD) then
    return;
  end;
  if closed.count = 0 then
    error "acknowledge with no closed epoch";
  end;
  if closed.slot[0].epoch != epoch | !closed.slot[0].barrier then
    error "acknowledge out of epoch order";
  end;
  if !durable_is_prefix(closed.slot[0].boundary) then
    error "acknowledged epoch not durable as the prefix up to its boundary";
  end;
  retire_to(closed.slot[0].boundary);
  closed_pop();
end;

procedure engine_takes_fill(b : BankId; value : Value);
begin
  if !discard_done then
    -- asked before the power loss or core reset
    return;
  end;
  if bank[b].miss != FILL_SENT then
    error "fill data with no fill outstanding";
  end;
  bank[b].valid := true;
  bank[b].tag := bank[b].miss_tag;
  bank[b].dirty := false;
  undefine bank[b].epoch;
  bank[b].value := value;
  bank[b].miss := NO_MISS;
  undefine bank[b].miss_tag;
end;

procedure engine_takes_discard();
begin
  discard_done := true;
  if reset_discard_pending then
    reset_discard_pending := false;
    generation_first := next_id;
    baseline := memory.durable;
  end;
  if phase = LOSS_DISCARD then
    closed.count := 0;
    undefine closed.slot;
    phase := REPLAY;
    replay_next := log_tail;
  elsif phase = RESET_DISCARD then
    phase := RUNNING;
  else
    error "discard accepted in an unexpected phase";
  end;
end;

procedure engine_power_loss();
begin
  phase := LOSS_DRAIN;
  drop_in_flight();
  undefine replay_next;
  if !EVERY_ACCEPTED_LOGGED & intake_valid then
    intake_valid := false;
    undefine intake_line;
    request_lost := true;
  end;
end;

procedure engine_core_reset();
begin
  phase := RESET_SWEEP;
  drop_in_flight();
  intake_valid := false;
  undefine intake_line;
  open_epoch := 0;
  open_has_atomic := false;
  closed.count := 0;
  undefine closed.slot;
  log_tail := next_id;
  log_head := next_id;
  undefine answered;
  undefine replay_next;
  reset_discard_pending := true;
  if power_event = FAIL_HIGH then
    engine_power_loss();
  end;
end;

procedure forget_pending();
begin
  for b : BankId do
    for t : Tag do
      for e : Epoch do
        memory.pending[b][t][e].valid := false;
        undefine memory.pending[b][t][e].value;
      end;
    end;
  end;
  memory.latest := memory.durable;
end;

procedure memory_power_loss();
begin
  forget_pending();
  memory.barrier_count := 0;
  undefine memory.barrier;
  if NO_FILL_AFTER_MEMORY_LOSS then
    memory.fill_valid := false;
    undefine memory.fill_bank;
    undefine memory.fill_value;
  end;
  memory.lost := true;
end;

-- START

ruleset faults : boolean do
  startstate "engine after reset"
  begin
    phase := RESET_SWEEP;
    intake_valid := false;
    undefine intake_line;
    drop_in_flight();
    open_epoch := 0;
    open_has_atomic := false;
    closed.count := 0;
    undefine closed.slot;
    log_tail := 0;
    log_head := 0;
    undefine answered;
    undefine replay_next;
    reset_discard_pending := false;

    for b : BankId do
      for t : Tag do
        for a : AtomicId do
          memory.durable[b][t][a] := false;
        end;
      end;
    end;
    forget_pending();
    memory.barrier_count := 0;
    undefine memory.barrier;
    memory.fill_valid := false;
    undefine memory.fill_bank;
    undefine memory.fill_value;
    memory.lost := false;

    power_event := QUIET;
    undefine memory_lost_in_event;
    if faults then
      power_losses_left := POWER_LOSSES;
      core_resets_left := CORE_RESETS;
    else
      power_losses_left := 0;
      core_resets_left := 0;
    end;

    next_id := 0;
    undefine line_of;
    undefine responded;
    request_lost := false;
    generation_first := 0;
    baseline := memory.durable;
  end;
end;

-- WEST PORT AND SEQUENCER

ruleset b : BankId; t : Tag do
  rule "west port accepts an atomic"
    phase = RUNNING & !intake_valid & next_id < NUM_ATOMICS
  ==>
  begin
    intake_valid := true;
    intake_line.bank := b;
    intake_line.tag := t;
  end;
end;

rule "sequencer stamps, logs and sends"
  intake_valid & ((phase = RUNNING & !spine_valid) | phase = LOSS_DRAIN)
  & next_id < NUM_ATOMICS
==>
begin
  line_of[next_id] := intake_line;
  responded[next_id] := false;
  answered[next_id] := false;
  if phase = RUNNING then
    spine_valid := true;
    spine.kind := ATOMIC;
    spine.id := next_id;
    spine.epoch := open_epoch;
    spine.respond := true;
  end;
  next_id := next_id + 1;
  log_head := next_id;
  open_has_atomic := true;
  intake_valid := false;
  undefine intake_line;
end;

rule "epoch closes"
  phase = RUNNING & open_has_atomic & (!CLOSE_MARKER_ON_SPINE | !spine_valid)
  & closed.count < WAIT_DEPTH & previous_flushed()
==>
begin
  close_epoch();
end;

rule "spine delivers an atomic to its bank queue"
  spine_valid & spine.kind = ATOMIC
  & bank[line_of[spine.id].bank].queue.count < QUEUE_DEPTH
==>
begin
  queue_put(bank[line_of[spine.id].bank].queue, spine);
  spine_valid := false;
  undefine spine;
end;

rule "spine delivers a close marker to every bank"
  spine_valid & spine.kind = MARKER
  & forall b : BankId do bank[b].queue.count < QUEUE_DEPTH endforall
==>
begin
  for b : BankId do
    queue_put(bank[b].queue, spine);
  end;
  spine_valid := false;
  undefine spine;
end;

-- BANKS

ruleset b : BankId do

  rule "bank takes a close marker"
    bank[b].queue.count > 0 & bank[b].queue.slot[0].kind = MARKER
  ==>
  begin
    bank_sees_close(b, bank[b].queue.slot[0].epoch);
    queue_pop(bank[b].queue);
  end;

  rule "bank misses"
    bank[b].queue.count > 0 & bank[b].queue.slot[0].kind = ATOMIC & bank[b].miss = NO_MISS
    & !(bank[b].valid & bank[b].tag = line_of[bank[b].queue.slot[0].id].tag)
    & (!bank[b].valid | !bank[b].dirty | push_room(b))
  ==>
  begin
    alias entry : bank[b] do
      if entry.valid & entry.dirty then
        push_put(entry.push, entry.tag, entry.value, entry.epoch);
        entry.map[entry.epoch % 2] := false;
      end;
      entry.valid := false;
      undefine entry.tag;
      undefine entry.dirty;
      undefine entry.epoch;
      undefine entry.value;
      entry.miss := FILL_HELD;
      entry.miss_tag := line_of[entry.queue.slot[0].id].tag;
    end;
  end;

  rule "bank requests a fill"
    bank[b].miss = FILL_HELD & !fill_request_valid & discard_done
    & (!FILL_WAITS_FOR_PUSH | !push_holds_tag(b, bank[b].miss_tag))
  ==>
  begin
    fill_request_valid := true;
    fill_request_line.bank := b;
    fill_request_line.tag := bank[b].miss_tag;
    bank[b].miss := FILL_SENT;
  end;

  rule "bank applies an atomic"
    bank[b].queue.count > 0 & bank[b].queue.slot[0].kind = ATOMIC & bank[b].miss = NO_MISS
    & bank[b].valid & bank[b].tag = line_of[bank[b].queue.slot[0].id].tag
    & (!bank[b].queue.slot[0].respond | !response_valid)
    & (!bank[b].dirty | bank[b].epoch = bank[b].queue.slot[0].epoch | push_room(b))
  ==>
  var old : Value;
  begin
    alias entry : bank[b] do
    alias head : bank[b].queue.slot[0] do
      -- copy on write
      if entry.dirty & entry.epoch != head.epoch then
        assert entry.epoch < head.epoch "line dirty in a newer epoch than the atomic";
        push_put(entry.push, entry.tag, entry.value, entry.epoch);
        entry.map[entry.epoch % 2] := false;
      end;

      if entry.value[head.id] then
        error "atomic applied twice";
      end;
      old := entry.value;
      entry.value[head.id] := true;
      entry.dirty := true;
      entry.epoch := head.epoch;
      entry.map[head.epoch % 2] := true;

      if head.respond then
        response_valid := true;
        response_id := head.id;
        response_value := old;
      end;
    end;
    end;
    queue_pop(bank[b].queue);
  end;

  rule "bank flushes the line"
    bank[b].marker_seen & !bank[b].flushed & bank[b].map[bank[b].closed_epoch % 2]
    & push_room(b)
  ==>
  begin
    alias entry : bank[b] do
      if entry.valid & entry.dirty then
        push_put(entry.push, entry.tag, entry.value, entry.closed_epoch);
        entry.dirty := false;
        undefine entry.epoch;
      end;
      entry.map[entry.closed_epoch % 2] := false;
    end;
  end;

  rule "bank reports the epoch flushed"
    bank[b].marker_seen & !bank[b].flushed & !bank[b].map[bank[b].closed_epoch % 2]
    & !queue_holds_epoch(b, bank[b].closed_epoch)
    & !push_holds_epoch(b, bank[b].closed_epoch)
  ==>
  begin
    bank[b].flushed := true;
    for i := 0 to WAIT_DEPTH - 1 do
      if i < closed.count then
        if closed.slot[i].epoch = bank[b].closed_epoch then
          closed.slot[i].flushed[b] := true;
        end;
      end;
    end;
  end;

  rule "memory port stages a pushed line"
    bank[b].push.count > 0 & !staged.valid & discard_done
  ==>
  begin
    staged.valid := true;
    staged.command := WRITE;
    staged.line.bank := b;
    staged.line.tag := bank[b].push.slot[0].tag;
    staged.value := bank[b].push.slot[0].value;
    staged.epoch := bank[b].push.slot[0].epoch;
    push_pop(bank[b].push);
  end;

end;

-- EAST RESPONSE PORT

rule "response leaves the east port"
  response_valid
==>
begin
  if responded[response_id] then
    error "atomic answered twice";
  end;
  if response_value != prefix(line_of[response_id], response_id) then
    error "response carries a wrong old value";
  end;
  responded[response_id] := true;
  if response_id >= log_tail & response_id < log_head then
    answered[response_id] := true;
  end;
  response_valid := false;
  undefine response_id;
  undefine response_value;
end;

-- EPOCH CONTROLLER

ruleset i : 0..WAIT_DEPTH-1 do
  rule "epoch controller sends a barrier"
    i < closed.count & !closed.slot[i].barrier
    & (forall b : BankId do closed.slot[i].flushed[b] endforall)
    & (i = 0 | closed.slot[i - 1].barrier)
    & !staged.valid & discard_done
    & (!BARRIER_AFTER_ANSWERS
       | forall g : AtomicId do
           (g < log_tail | g >= closed.slot[i].boundary) | answered[g]
         endforall)
  ==>
  begin
    staged.valid := true;
    staged.command := BARRIER;
    staged.epoch := closed.slot[i].epoch;
    closed.slot[i].barrier := true;
  end;
end;

-- HOST MEMORY

rule "memory accepts a fill request"
  fill_request_valid & !memory.fill_valid
  & (!FILL_WAITS_FOR_STAGED_WRITE
     | !(staged.valid & staged.command = WRITE & staged.line.bank = fill_request_line.bank
         & staged.line.tag = fill_request_line.tag))
  & (!NO_FILL_AFTER_MEMORY_LOSS | !memory.lost)
==>
begin
  memory.fill_valid := true;
  memory.fill_bank := fill_request_line.bank;
  memory.fill_value := memory.latest[fill_request_line.bank][fill_request_line.tag];
  fill_request_valid := false;
  undefine fill_request_line;
end;

rule "memory returns fill data"
  memory.fill_valid
==>
var b : BankId;
var value : Value;
begin
  b := memory.fill_bank;
  value := memory.fill_value;
  memory.fill_valid := false;
  undefine memory.fill_bank;
  undefine memory.fill_value;
  engine_takes_fill(b, value);
end;

rule "memory accepts a write"
  staged.valid & staged.command = WRITE
==>
begin
  if !memory.lost then
    memory.pending[staged.line.bank][staged.line.tag][staged.epoch].valid := true;
    memory.pending[staged.line.bank][staged.line.tag][staged.epoch].value := staged.value;
    memory.latest[staged.line.bank][staged.line.tag] := staged.value;
  end;
  clear_staged();
end;

rule "memory accepts a barrier"
  staged.valid & staged.command = BARRIER & memory.barrier_count < BARRIER_DEPTH
==>
begin
  if !memory.lost then
    memory.barrier[memory.barrier_count] := staged.epoch;
    memory.barrier_count := memory.barrier_count + 1;
  end;
  clear_staged();
end;

rule "memory accepts a discard"
  staged.valid & staged.command = DISCARD
  & (!DISCARD_AFTER_ANSWERS | (!memory.fill_valid & memory.barrier_count = 0))
==>
begin
  forget_pending();
  memory.lost := false;
  clear_staged();
  engine_takes_discard();
end;

rule "memory acknowledges a barrier"
  memory.barrier_count > 0
==>
var epoch : Epoch;
begin
  epoch := memory.barrier[0];
  for b : BankId do
    for t : Tag do
      if memory.pending[b][t][epoch].valid then
        memory.durable[b][t] := memory.pending[b][t][epoch].value;
        memory.pending[b][t][epoch].valid := false;
        undefine memory.pending[b][t][epoch].value;
      end;
    end;
  end;
  for i := 1 to BARRIER_DEPTH - 1 do
    if i < memory.barrier_count then
      memory.barrier[i - 1] := memory.barrier[i];
    end;
  end;
  memory.barrier_count := memory.barrier_count - 1;
  undefine memory.barrier[memory.barrier_count];
  engine_takes_ack(epoch);
end;

-- POWER LOSS, CORE RESET AND REPLAY

rule "memory loses power"
  (power_event = QUIET & power_losses_left > 0)
  | (power_event = FAIL_HIGH & !memory_lost_in_event)
==>
begin
  if power_event = QUIET then
    power_event := MEMORY_FIRST;
  else
    memory_lost_in_event := true;
  end;
  memory_power_loss();
end;

rule "pl_fail rises"
  (power_event = QUIET & power_losses_left > 0)
  | power_event = MEMORY_FIRST
==>
begin
  memory_lost_in_event := power_event = MEMORY_FIRST;
  power_event := FAIL_HIGH;
  engine_power_loss();
end;

rule "pl_fail falls"
  power_event = FAIL_HIGH
==>
begin
  power_event := QUIET;
  undefine memory_lost_in_event;
  power_losses_left := power_losses_left - 1;
end;

rule "tag sweep ends after power loss"
  phase = LOSS_DRAIN & !intake_valid
==>
begin
  phase := LOSS_WAIT;
end;

rule "engine sends the discard after power loss"
  phase = LOSS_WAIT & power_event != FAIL_HIGH
==>
begin
  staged.valid := true;
  staged.command := DISCARD;
  phase := LOSS_DISCARD;
end;

rule "core reset"
  core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  engine_core_reset();
end;

rule "tag sweep ends after reset"
  phase = RESET_SWEEP
==>
begin
  staged.valid := true;
  staged.command := DISCARD;
  phase := RESET_DISCARD;
end;

rule "replay offers a log entry"
  phase = REPLAY & replay_next < log_head & !spine_valid
==>
begin
  spine_valid := true;
  spine.kind := ATOMIC;
  spine.id := replay_next;
  spine.epoch := open_epoch;
  spine.respond := REPLAY_ANSWERS_UNANSWERED & !answered[replay_next];
  open_has_atomic := true;
  replay_next := replay_next + 1;
end;

rule "replay closes its epoch and opens the west ports"
  phase = REPLAY & replay_next = log_head & !spine_valid & closed.count < WAIT_DEPTH
==>
begin
  if open_has_atomic then
    close_epoch();
  end;
  phase := RUNNING;
  undefine replay_next;
end;

-- PROPERTIES

function bank_idle(b : BankId) : boolean;
begin
  return bank[b].queue.count = 0 & bank[b].miss = NO_MISS & bank[b].push.count = 0;
end;

function engine_done() : boolean;
begin
  return next_id = NUM_ATOMICS & phase = RUNNING & !intake_valid & !spine_valid
    & (forall b : BankId do bank_idle(b) endforall)
    & !response_valid & !staged.valid & !fill_request_valid
    & !open_has_atomic & closed.count = 0
    & memory.barrier_count = 0 & !memory.fill_valid & power_event = QUIET;
end;

invariant "durable image is a prefix of sequence order"
  exists k : AtomicCount do durable_is_prefix(k) endexists;

invariant "no accepted atomic is dropped"
  !request_lost;

invariant "finished work is answered once and durable"
  engine_done() ->
    (forall g : AtomicId do g < generation_first | responded[g] endforall)
    & durable_is_prefix(NUM_ATOMICS);

liveness "work always finishes"
  engine_done();
