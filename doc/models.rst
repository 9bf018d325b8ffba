Protocol models
===============

The epoch, durability and replay rules of the engine and the bank pipeline
that reads and writes their state are checked with two Murphi models, run with
rumur. ``make model`` builds each model into ``build/model/``, compiles the
verifier with ``cc -O2 -mcx16`` and runs it. A run fails on any error, on a
liveness property that does not hold, and on a search that has not finished
after five minutes. The models are run outside CI.

Every rule that was added to the plan while the models were written is a
constant in the model. Set to ``false``, it brings back the rule as it stood
before, and ``make model-counterexamples`` checks that each such model still
fails. Every counterexample below is also a directed case in
``tests/test_reference.py`` and is meant to become a testbench case.

Values in both models are sets of atomics. Atomic *n* adds its own bit to the
word, so a word shows which atomics reached it and a second application of the
same atomic is seen at once. An atomic must find, as its old value, exactly the
atomics older than itself on its word.

Message model
-------------

``model/epoch_protocol.m`` holds the engine at the level of messages, without
cycles:

- a west port with a one-entry intake, the sequencer, the log with its answered
  bits, and a one-entry request spine
- two banks with one index and two tags each, a two-entry bank queue, one miss
  at a time, the two dirty maps selected by epoch parity, a two-entry push
  buffer and the flush engine
- close markers on the spine, delivered to every bank behind the epoch's last
  atomic
- the memory port with its fill request register and the staged write of the
  write channel (write, persist barrier, discard)
- the epoch controller with up to three closed epochs waiting for their
  acknowledge
- one east response register, whose response may be held for any time
- host memory as contracted: fills read every accepted write, an epoch's writes
  become durable together at its acknowledge, barriers are acknowledged in
  order, and a discard drops every write without a barrier
- `pl_fail` rising and falling, and the memory's own power-loss instant, in
  either order, then the sweep, the discard and the replay from the log
- a core reset at any time, with the sweep and the discard that follow it

Any message that arrives in a state that does not expect it is an error: fill
data with no fill outstanding, an acknowledge that is not for the oldest epoch
with a barrier, a discard accepted outside the reset or power-loss sequence,
and a close marker before the previous flush has finished. The checks are:

- every response carries exactly the older atomics of its word, and no atomic
  is answered twice or applied twice
- when an epoch is acknowledged, the durable image is exactly the image after
  all atomics below its boundary, so every answered atomic is durable after the
  acknowledge of its epoch
- the durable image is always the image after some prefix of the sequence order
- acknowledges arrive in epoch order
- no accepted atomic is dropped, and once all work has finished every atomic
  accepted since the last core reset has been answered exactly once
- from every state the engine can still finish all its work (liveness), which
  also rules out deadlock

Bank pipeline model
-------------------

``model/bank_pipeline.m`` is one bank, cycle by cycle. A read slot is an even
cycle and a write slot an odd cycle. An operation read at cycle *c* is
corrected at *c*\ +1, applied at *c*\ +2 and written at *c*\ +3. The model
has two indexes, two tags on each index, two words in each line, two epochs in
flight (the open one and the one being flushed), a bank queue of two, a miss
buffer of two, the push buffer of two and one staged write. The environment
chooses in every cycle whether the write channel takes the staged write,
whether memory accepts the fill request and which fill returns.

The model keeps only the stalls and bypasses that the plan states, plus those
decided below:

- the whole last-written line and its tag are forwarded to the read that
  happened one cycle before the write, including the flush's clean-tag write
- a flush read takes every other read slot while the closed epoch's map is not
  empty
- an atomic whose index matches a waiting miss joins the miss buffer, and a full
  miss buffer stalls the bank queue
- copy on write at apply, unless a flush read of the same index is in the pipe
  or issues in the same cycle
- a fill is written by the parked atomic, which passes the pipeline again with
  the fill data in place of the read, so a fill never needs a write slot of its
  own
- the bank reports an epoch flushed once it has its close marker, the epoch's
  map is empty, and nothing of the epoch is in the queue, pipeline, miss
  buffer, push buffer or staged write. The model then sends the barrier and
  acknowledges it at once

The checks are the old value of every atomic, that no pushed line holds another
line's update or an update of a newer epoch than its tag, that no write of an
epoch comes after the epoch was reported flushed, that the durable image at
each report is exactly that epoch's image, that a clean-tag write finds the
line it flushed unchanged, that the push buffer never overflows, and that every
atomic is applied and every epoch flushed in the end (liveness). The single port
holds by construction, because every access is made from a stage register in
its own slot. The clean-tag write check is the check on ownership of the line.

Runs
----

Figures from one run on the 15-core machine. States are distinct states after
symmetry reduction of the tags, and times include the liveness pass.

================== ============================================ =========== ======
run                size                                         states      time
================== ============================================ =========== ======
``epoch_protocol`` 2 banks, 3 atomics, 1 power loss, 1 reset    4,357,848   98 s
``epoch_restart``  1 bank, 3 atomics, 2 power losses, 1 reset   540,148     7 s
``bank_pipeline``  3 atomics                                    819,354     43 s
``epoch_four``     1 bank, 4 atomics, 1 power loss, 1 reset     1,493,205   24 s
``pipeline_four``  4 atomics, no liveness pass                  17,407,386  61 s
================== ============================================ =========== ======

``make model`` runs the first three (about 3.5 minutes with compilation) and
``make model-deep`` the last two. Two banks with two power losses passed once
by hand, with 13,158,343 states in 337 s, which is past the five-minute limit,
so ``make model`` checks the second power loss with one bank. The pipeline with
four atomics explores its states in about a minute, but its liveness pass
proved about 2,000 states a second against 16 million and was stopped, so that
run checks safety only.

Findings
--------

Each row is a rule of the specification. The constant names the rule in the
model, the check is the one that fails in the shortest trace without it, and
the test is its case in ``tests/test_reference.py``.

================================= ===================================== ============================================= ===========================================================
constant                          rule                                  fails without it                              test
================================= ===================================== ============================================= ===========================================================
``FILL_WAITS_FOR_PUSH``           fill held while the push buffer       wrong old value                               ``test_fill_waits_for_write_back_of_the_same_line``,
                                  holds a write of the line                                                           ``test_fill_waits_for_newer_write_in_push_buffer``
``FILL_WAITS_FOR_STAGED_WRITE``   fill request held while the staged    wrong old value                               ``test_fill_waits_for_write_back_of_the_same_line``
                                  write is of the same line
``CLOSE_MARKER_ON_SPINE``         close marker behind the epoch's last  acknowledged epoch is not its prefix          ``test_close_covers_atomics_still_on_the_spine``
                                  atomic
``ACK_TAKEN_IN_POWER_LOSS``       acknowledges retire the log during    atomic applied twice                          ``test_acknowledge_taken_during_power_loss_is_not_replayed``
                                  power-loss handling
``DISCARD_AFTER_ANSWERS``         discard accepted after every earlier  fill data with no fill outstanding            ``test_core_reset_keeps_only_acknowledged_epochs``
                                  fill and barrier
``EVERY_ACCEPTED_LOGGED``         every accepted request is logged      accepted atomic dropped                       ``test_every_accepted_atomic_is_answered_once_across_power_loss``
``REPLAY_ANSWERS_UNANSWERED``     replay answers entries whose          liveness                                      ``test_every_accepted_atomic_is_answered_once_across_power_loss``,
                                  answered bit is clear                                                               ``test_second_power_loss_restarts_replay``
``NO_FILL_AFTER_MEMORY_LOSS``     memory takes and answers no fill      wrong old value                               ``test_old_value_ignores_memory_side_power_loss``
                                  between its power loss and the
                                  discard
``BARRIER_AFTER_ANSWERS``         barrier waits until every atomic of   accepted atomic never answered                ``test_barrier_waits_for_every_response_of_its_epoch``
                                  the epoch is answered
``FORWARD_LINE``                  last-written line forwarded to the    write after the epoch was reported flushed    ``test_line_forwarding_after_flush_tag_write``
                                  next read of its index
``JOIN_BY_INDEX``                 misses joined by index, whatever the  wrong old value                               ``test_join_by_index_whatever_the_tag``
                                  tag
``FLUSH_FORWARD_BY_EPOCH``        no forward of a newer epoch's write   durable image of the epoch is wrong           ``test_flush_read_takes_no_newer_epoch_forward``
                                  into a flush, clean-tag write
                                  suppressed
``RESERVE_PUSH_AT_ISSUE``         every read slot reserves a push       push buffer overflow                          none (a testbench stall case)
                                  buffer entry
``FLUSH_CHECKS_TAG_EPOCH``        a flush read pushes only a line dirty update of a newer epoch in a pushed line      ``test_flush_skips_line_dirty_in_newer_epoch``
                                  in the flushed epoch
================================= ===================================== ============================================= ===========================================================

The traces below are the shortest ones, found by a search on one thread.
Runs on several threads can find a longer trace of the same fault. Lines A and
B share a bank and an index, C is on another index. All atomics are in epoch 0
unless stated.

Message model
^^^^^^^^^^^^^

- Fill against write-back in the push buffer. A1 on A misses, fills and makes A
  dirty. B2 misses and pushes A as its victim. B is filled and applied. A3
  misses and pushes B. Its fill of A is accepted while A's write is still in the
  push buffer, so A3 is answered 0 instead of 1.
- Fill against the staged write. The same three atomics, but A's write has
  moved to the staged write and the channel has not taken it when memory
  accepts the fill of A.
- Close without a marker. A1 is stamped with epoch 0 and the close is seen by
  the bank while A1 is still on the spine. The bank holds nothing of epoch 0 and
  reports it flushed. The barrier is acknowledged without A1, whose response
  has already left.
- Acknowledge ignored during power loss. A1 is flushed and its barrier is
  accepted. `pl_fail` rises, then memory acknowledges epoch 0. The engine
  ignores it, so the log still holds A1 and the replay applies A1 a second time
  on the durable line.
- Discard ahead of a fill. A1 misses and memory accepts its fill. A core reset
  follows, and memory accepts the discard at once. The old fill data arrives
  after the discard and is taken as the answer to a fill the engine never
  asked for (or to a new miss in the same slot).
- Accepted but never logged. A request is taken into the intake and `pl_fail`
  rises before it is sequenced. It is dropped and never answered.
- Replay without responses. An atomic whose response has not left when
  `pl_fail` rises is replayed without a response and is never answered.
- Fill after the memory's own power loss. A1, B2, A3 as in the first case. A's
  write has been accepted by memory when memory loses power, before `pl_fail`
  reaches the engine. Memory then answers the fill of A from its durable image
  and A3 is answered 0.
- Acknowledge before the response. A1 is flushed, its barrier is acknowledged
  and its log entry retired while its response is still held at the east port.
  `pl_fail` rises and drops the response. The replay does not hold A1, so A1 is
  never answered.

Pipeline model
^^^^^^^^^^^^^^

- No line forwarding. A1 (epoch 0) is written at cycle 5, the epoch closes and
  the flush reads A at 6. A2 (epoch 1) reads A at 8, one cycle before the
  clean-tag write at 9, sees A dirty in epoch 0 and copies it out for epoch 0
  after epoch 0 was reported flushed.
- Joins by address. A1 misses. B2 on the same index does not join, reads the
  still empty index and misses without a victim. A1's fill is written, then
  B2's fill overwrites A without pushing it. A3 misses and reads A as 0.
- Forward of a newer epoch's write into a flush. A1 and C2 in epoch 0, then A3
  in epoch 1. A3 applies in cycle 14, the cycle in which the flush read of A's
  index issues, so it skips copy on write. The flush takes A3's write by
  forwarding, pushes A1 and A3 as epoch 0, and its clean-tag write then marks
  the line clean, so epoch 0 holds A3 and epoch 1 loses it.
- Fill against the staged write. A1, B2, A3 on one index. B2's victim A is
  staged while the write channel is stalled, and memory accepts the fill of A
  at cycle 14. A3 reads 0.
- No push buffer reservation. With the write channel stalled, one flush write
  is staged, a victim and a second flush read fill the push buffer, and the
  next flush read reaches apply with no free entry.
- Fill against a newer write in the push buffer (four atomics). A1 in epoch 0 is
  flushed and its write is staged while the channel stalls. A2 (epoch 1)
  writes A again, then B3 evicts A, so A's epoch 1 write waits in the push
  buffer behind the staged epoch 0 write. A4 misses. The staged write is of A,
  but the older one. The channel takes it in the cycle in which memory accepts
  the fill, and A4 reads A without A2.
- Flush of a line dirty in a newer epoch (four atomics). C2 and C3 in epoch 0,
  C4 in epoch 1. C3 applies in the cycle in which the flush read of C's index
  issues and sets the epoch 0 map bit again. The flush forwards C3's write and
  marks C clean, C4 finds C clean and writes it dirty in epoch 1, and the stale
  map bit makes the flush read C again and push C4's update as epoch 0.

Decisions
---------

The models needed these rules, beyond the plan and its fixes:

- A flush read pushes the line only if its tag is dirty in the flushed epoch.
  Otherwise it pushes nothing and writes no tag.
- Every read slot (flush read, atomic or re-issued miss) reserves one push
  buffer entry at issue, and issue waits while the entries held and reserved
  fill the buffer. Without the stall a stalled write channel overflows the
  buffer.
- The persist barrier of an epoch waits until every atomic of that epoch has
  been answered, that is until every answered bit below the epoch's boundary is
  set. The log gives the epoch controller this as its answered pointer
  (``answered_to`` in the unit interfaces).
- Host memory, from its own power-loss instant until it accepts the discard,
  accepts no fill request and answers none that it holds. Its power-loss
  instant, if it has one, comes before `pl_fail` falls at the engine, because a
  loss after the discard would drop the replay epoch's writes and barrier for
  good.
- After a core reset the epoch controller ignores acknowledges until the
  discard is accepted, since they answer barriers sent before the reset.
  Acknowledges after a power loss are still taken (decision of the plan).
- The replay stamps every replayed atomic with the epoch that was open at the
  power loss and closes it. A replay with no live entry closes nothing.
- A core reset while `pl_fail` is high goes on into the power-loss sequence.
- A miss allocates its miss buffer entry at the correct stage, so an atomic of
  the same index issued in the next read slot joins it. The victim is pushed,
  and its map bit cleared, at apply.
- A flush read whose turn comes while no push buffer entry is free loses that
  read slot, and atomics do not take it.

What the models leave out
-------------------------

- Both models use set-valued words in place of 64-bit arithmetic and all three
  opcodes. Opcodes, wrap-around and field layouts are covered by the reference
  model.
- The message model has one west port, one response port, one index a bank,
  one fill at a time and three closed epochs waiting (four in the
  specification). The log never fills, and sequence and epoch numbers do not
  wrap. It has no cycle timing, so it says nothing about stalls, bypasses or
  the one-cycle loops.
- The pipeline model has one bank and one memory port for it, a queue and a
  miss buffer of two (four in the specification), three atomics (four without
  liveness), responses that are always taken, and a barrier acknowledged as
  soon as the bank reports. It has no power loss, core reset, tag sweep, drop or
  replay. The tag keeps the whole epoch number instead of three bits.
- Neither model has ECC errors and the DATA_ERROR status, the BIST, the
  control registers, the fabric reset or clock crossings.
- The RTL differs from the pipeline model in two rules, which no model
  checks. Only a flush read reserves a push buffer entry at issue, and an
  atomic that finds no entry at apply parks in the miss buffer and retries.
  A flush read that finds no free entry gives its read slot to a queued
  atomic.

Reference model
---------------

``model/reference.py`` executes the specification at the level of
transactions. Atomics are applied in sequence order when they are accepted,
west port 0 before west port 1 in a cycle. It packs and unpacks the request and
response words, answers malformed requests with BAD_REQUEST without a sequence
number, keeps the log with its answered bits, closes epochs with their
boundaries (at most four waiting, 8-bit numbers), holds each epoch's writes and
the durable image, and gives the image that each acknowledge must make
durable. A power loss takes the acknowledges that arrive during it, returns the
durable image and replays the live log, with a REPLAYED response for each entry
whose answered bit is clear. A core reset keeps only the epochs whose barriers
memory still acknowledges. ``Engine.write_allowed`` tells the testbench whether
a write tagged with an epoch may carry a value.

``tests/test_reference.py`` runs with the system ``python3 -m pytest``. It
holds the directed cases of the specification and one case for each
counterexample above. The case
``test_acknowledge_taken_during_power_loss_is_not_replayed`` fails on a model
that ignores acknowledges during power loss, as the plan first had it: the
replay then applies A1 twice and the line reads 2 instead of 1.
