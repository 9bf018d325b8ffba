Unit interfaces
===============

This note fixes the signals between the units of ``windlass``, as wired in
``rtl/windlass.sv``, with the field layouts of ``rtl/windlass_pkg.sv``. All
units except ``control_regs`` run on ``clk``. Every unit takes ``rst_n``, the
synchronized core reset, as a synchronous active-low reset. A "pulse" is high
for one cycle. Every output named here is driven from a flop unless the table
says it is combinational.

Common rules
------------

- A word address is the host byte address without its three low bits
  (41 bits). Word within the line is word address bits [1:0], bank the
  ``BANK_W`` bits above them, line index the 8 bits above the bank, and line
  tag the rest (``bank_of``, ``index_of`` and ``line_tag_of`` in the
  package). With eight banks that is bank [4:2], index [12:5] and tag [40:13].
  A line address is the host address bits [43:5] (39 bits), which is the word
  address without its two low bits, so the bank is also its low bits.
- Every hazard in a bank is keyed by line index.
- Every macro enable (``ce``) is driven by a flop, or by at most two gates
  after flops, because it is also the enable of that macro's clock gate.
  No macro enable is high in a cycle without a read or write.
- ``pl_active`` is high from the detection of a power loss until the west
  ports open again after replay. ``drop`` rises with it and falls when the
  tag sweep has finished, before the discard is requested. While ``drop`` is
  high, every bank, response arbiter and the memory port discard what they
  hold (queues, pipelines, miss buffers, push buffers, dirty maps, held
  responses, staged writes) and accept nothing new from the request spine.
  The tag sweep runs while ``drop`` is high.

request_intake
--------------

One per west port. A two-entry skid buffer behind the port register.

============== ===== ===============================================
signal         dir   meaning
============== ===== ===============================================
open           in    the west port may accept transfers
west_valid     in    port valid
west_data      in    port data, layout ``REQ_*_LSB`` in the package
west_ready     out   flop; high only when ``open`` and two entries
                     are free after this cycle's take
head_valid     out   oldest accepted request is valid and well formed
head           out   ``request_t`` of that request
head_take      in    sequencer takes the head this cycle
err_valid      out   oldest accepted request is malformed
err_rsp        out   ``response_t`` for it: status ``STATUS_BAD_REQUEST``,
                     value 0, its tag, seq 0
err_ready      in    response arbiter takes the error response
idle           out   no accepted request held
============== ===== ===============================================

A request is malformed when its opcode is 3 or address bits [2:0] are not
zero. A malformed request is answered on its own east port and is never
sequenced or logged. Requests leave the intake in acceptance order, the
malformed ones included (a malformed head blocks until answered).

sequencer
---------

Stamps the sequence number and the open epoch, writes the log, and sends
each atomic on the request spine. Within one cycle west port 0 is taken
before west port 1.

================== ===== ===========================================
signal             dir   meaning
================== ===== ===========================================
head_valid, head   in    intake heads
head_take          out   combinational take of each head
replay_valid       in    replay unit offers a logged atomic
replay_atomic      in    ``atomic_t`` with seq, replay = 1, respond
replay_ready       out   combinational take of the replay atomic
block_banks        in    power loss: requests already accepted are still
                         stamped and logged, but nothing goes to a bank
open_epoch         in    epoch to stamp
close_req          in    level; close the open epoch
close_ack          out   pulse; the close marker for ``open_epoch`` went
                         out on the spine this cycle, behind every atomic
                         stamped with it
close_boundary     out   with close_ack: seq of the first atomic of the
                         next epoch
epoch_has_atomic   out   the open epoch holds at least one atomic
log_free           in    free log entries
log_append_valid   out   flop; entry written this cycle, at most two
log_append_entry   out   ``log_entry_t``
bank_credit        in    credit return, one pulse per atomic issued
                         from a bank queue
drop               in    reset credits to ``QUEUE_DEPTH`` and drop what
                         the spine holds
spine_valid        out   flop; up to two atomics, slot 0 older
spine_atomic       out   ``atomic_t``
spine_close_valid  out   flop; close marker, to every bank
spine_close_epoch  out   epoch that closed
next_seq           out   next sequence number to stamp
idle               out   nothing held
================== ===== ===========================================

A west request is taken only if the log has room for it (keep two entries
spare) and its bank has a credit. Replayed atomics are not logged again and
keep their sequence number. Replay has priority over the west heads. The
close marker is sent in the cycle after the last atomic stamped with the
closing epoch, never in the same slot as an atomic, and the next atomic is
stamped with the new open epoch.

log_unit
--------

Four ``sram_256x128``. Way ``seq[0]``, index ``seq[8:1]``; each way is two
macros wide, each macro word 120 data bits and 8 SEC-DED check bits.

==================== ===== =========================================
signal               dir   meaning
==================== ===== =========================================
append_valid/entry   in    up to two appends a cycle, consecutive seqs
retire_valid/seq     in    every entry with seq below ``retire_seq``
                           (modulo 2^16) is retired
answered_valid/seq   in    an east response for that seq left
read_valid/seq       in    replay read request, one at a time
read_done            out   pulse; the read's result is valid
read_entry           out   corrected entry
read_answered        out   the entry's answered bit
read_uncorrectable   out   double error in the entry
free                 out   free entries, 512 - (head - tail)
tail, head           out   oldest live seq, next seq to be appended
answered_to          out   every live entry below this seq has been
                           answered
ecc_inject           in    ``arm_log`` pulse: the next append flips bit 0
                           (and bit 1 if ``double_bit``) of the stored
                           codeword of its first macro word
corrected            out   pulse per corrected single error
uncorrectable        out   pulse per double error
bist, bist_fail      inout BIST bus and one fail flag per macro
==================== ===== =========================================

The answered bits are 512 flops, cleared by the append of their entry. An
answer is kept only for a live entry, and a replay read that finds a double
error sets the entry's bit, so that ``answered_to`` moves past it.

bank
----

One direct-mapped slice of 256 lines of 32 bytes with ``sram_256x256``
(data), ``sram_256x32`` (check bits) and ``sram_256x34`` (tag, layout
``TAG_*`` in the package). See the specification for the pipeline.

=============== ===== ==============================================
signal          dir   meaning
=============== ===== ==============================================
req_valid[1:0]  in    spine slots addressed to this bank (slot 0 older)
req_atomic[2]   in    both spine slots
close_valid     in    close marker
close_epoch     in    epoch that the marker closes
open_epoch      in    the open epoch (for victims' full epoch number)
req_credit      out   pulse per atomic issued from the queue (8 credits)
rsp_valid       out   pulse on a credit; response to the response landing
rsp_port        out   east port of the response
rsp             out   ``response_t``
rsp_credit      in    credit back when an arbiter takes a response
                      from the landing (3 credits)
fill_req_*      out   pulse on a credit; fill request of a line,
                      ``fill_req_slot`` names its landing register
fill_req_credit in    credit back when the memory port stages the
                      request (1 credit)
fill_valid[1:0] in    fill data for landing register 0 or 1
fill_data       in    the line, shared by all banks
push_*          out   pulse on a credit; a line for the write channel,
                      with its epoch
push_credit     in    credit back when the memory port stages the line
                      (1 credit)
flushed_epoch   out   last closed epoch whose flush is complete here
drop            in    power loss
sweep_start     in    pulse; write every tag invalid (256 cycles)
sweep_done      out   level; the last sweep has finished
busy            out   the bank holds any work
ecc_inject      in    ``arm_bank`` pulse: the next line that an atomic
                      writes flips bit 0 (and bit 1 if ``double_bit``)
                      of word 0 as stored, in the check bits if
                      ``on_check``
corrected       out   pulse per corrected single error
uncorrectable   out   pulse per double error
bist, bist_fail inout BIST bus, fail flags {tag, check, data}
=============== ===== ==============================================

A response with ``respond`` low is not sent. An atomic whose word has an
uncorrectable error is not applied; its line is written back as read, and it
is answered with status ``STATUS_DATA_ERROR`` and the value as read. The replay unit skips a log
entry with an uncorrectable error, which the log reports as
``uncorrectable``. A replayed atomic's response has status
``STATUS_REPLAYED``.

The bank holds ``bank_queue`` (eight atomics), ``bank_miss_buffer`` (four
parked atomics, two fill landing registers and the fill request),
``bank_push_buffer`` (two lines), ``bank_flush`` (the dirty maps and flush
command, on the ungated clock) and ``bank_response_fifo`` (six responses).

- Issue takes parked atomics first. A flush read takes the slots that no
  queued atomic wants, and the next slot once seven atomics have issued
  while it waited. Issue also waits for room in the response buffer, and a
  queued atomic for room in the miss buffer.
- A flush read reserves a push buffer entry at issue. An atomic that needs a
  push (victim or copy on write) and finds no entry at apply parks in the
  miss buffer and retries.
- A miss parks at apply and pushes its dirty victim then. Its fill data lands
  in the slot's landing register, and the atomic issues again with it in
  place of the macro read.
- A fill request for a line is held while a write of the same line waits in
  the push buffer.
- The bank reports epoch E flushed (``flushed_epoch`` = E) only after it has
  received E's close marker, E's dirty map is empty, and its queue, pipeline,
  miss buffer and push buffer hold nothing of E.

response_arbiter
----------------

One per east port. Round robin over the banks, with the intake's error
response as one more requester. Registered output.

================ ===== =============================================
signal           dir   meaning
================ ===== =============================================
bank_valid       in    bank b offers a response for this port
bank_rsp         in    all banks' responses
bank_ready       out   combinational take
err_valid/rsp    in    intake's error response
err_ready        out   combinational take
rsp_valid/data   out   east port, ``pack_response`` layout
rsp_ready        in    east port ready
answered_valid   out   pulse when a response for a logged atomic leaves
answered_seq     out   its seq
drop             in    discard the held response
================ ===== =============================================

memory_port
-----------

Arbitrates fill requests and pushed lines onto the east memory port and
spreads fill data to the banks. The fill id is {bank[2:0], 0, slot} on five
bits, where slot is the bank's landing register.

================ ===== =============================================
signal           dir   meaning
================ ===== =============================================
fill_req_*       inout one request per bank, round robin
mem_rd_*         out   fill request channel (valid is a flop)
mem_fill_*       in    fill data, no ready
fill_valid[b]    out   flop; data for bank b, one bit per landing
                       register
fill_data        out   flop; shared by all banks
fill_wake[b]     out   opens bank b's clock gate for the edge that lands
                       the data
push_*           inout one line per bank, round robin
mem_wr_*         out   write channel; valid is a flop, held until ready
barrier_req      in    level; send a persist barrier for barrier_epoch
barrier_sent     out   pulse; the barrier was accepted
discard_req      in    pulse; send a discard
discard_done     out   level; the discard was accepted. Low from reset
                       and from ``drop`` until then
durable_*        out   registered copy of the durability acknowledge
write_idle       out   no write staged
================ ===== =============================================

No fill request and no write or barrier goes out while ``discard_done`` is
low, and fill data that arrives while it is low is ignored. A fill request
for a line is held while a write of that line is staged on the write
channel. A barrier goes out only after every write staged before it.

epoch_controller
----------------

================== ===== ===========================================
signal             dir   meaning
================== ===== ===========================================
epoch_interval     in    close period in core cycles
close_cmd          in    pulse; close now if the open epoch holds work
replay_close       in    pulse; close the replay epoch
replay_close_ack   out   pulse; that close marker went out
pl_active          in    power loss being handled: no close
discard_done       in    from the memory port
epoch_has_atomic   in    from the sequencer
close_req          out   level until close_ack
close_ack/boundary in    from the sequencer
open_epoch         out   epoch being stamped
bank_flushed_epoch in    from every bank
barrier_req/epoch  out   to the memory port
barrier_sent       in    pulse
durable_valid      in    durability acknowledge
durable_in_epoch   in    its epoch
answered_to        in    from the log
retire_valid/seq   out   retire the log up to that epoch's boundary
durable_epoch      out   last durable epoch
all_durable        out   no closed epoch waits and the open one is empty
================== ===== ===========================================

A close waits until the previous closed epoch is flushed in every bank. At
most four closed epochs wait for their acknowledge. A barrier is asked for
only once ``answered_to`` has passed its epoch's boundary, and never while
``pl_active`` is high. The close timer restarts at each close. Acknowledges
arriving while ``pl_active`` is high are still taken and still retire the
log. Once ``discard_done`` rises after a power loss, any barrier that has not
been acknowledged is forgotten.

replay_unit
-----------

Sequences core reset and power loss through the phases below. ``state``
shows the phase, and STATUS carries it as REPLAY_STATE.

==== ======= ===================================================
code phase   work
==== ======= ===================================================
0    SWEEP   every tag written invalid
1    DISCARD discard sent, waiting for memory to accept it
2    OPEN    normal operation
3    DRAIN   power loss, the intakes and the sequencer drain into
             the log
4    HOLD    power loss, waiting for ``pl_fail_sync`` to fall
5    REPLAY  live log entries read in sequence order and offered
             to the sequencer (respond = not answered)
6    CLOSE   replay epoch closing
==== ======= ===================================================

After a core reset the phases are SWEEP, DISCARD and OPEN. A power loss goes
through DRAIN, SWEEP, HOLD, DISCARD, REPLAY and CLOSE. ``pl_active`` and
``drop`` rise when the power loss is seen, and ``drop`` falls at the end of
the sweep. A power loss is seen whenever ``pl_active`` is low, and
``pl_fail_sync`` high in DISCARD, REPLAY or CLOSE restarts the sequence at
DRAIN. A replay read that finds a double error, or a stored sequence number
other than its place in the log, is skipped.

The west ports are open only in OPEN, while ``bist_busy`` is low and while at
least 16 log entries are free. This reserve covers every request that the
intakes and the sequencer still hold when the ports close (specification,
section Request path).

mbist
-----

March C- on all 28 macro wrappers (3 x ``NUM_BANKS`` + 4) at once over the
``bist_t`` bus: up(w0), up(r0 w1), up(r1 w0), down(r0 w1), down(r1 w0),
up(r0). Each wrapper drives its own address, data and enables from the bus
while ``bist.enable`` is high, compares its read data with ``bist.pattern`` in
the cycle after a read with ``bist.check`` high, and keeps a sticky fail
flag cleared by ``bist.clear``. A start is refused unless ``engine_idle``,
and while a run is going.
``pass`` is valid with ``done``.

control_regs
------------

AHB-Lite slave on ``hclk``. Configuration crosses to ``clk``, and status
back, through request and acknowledge handshakes with held data.
