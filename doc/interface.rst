Windlass-AUE interface specification
====================================

The engine is seen through two west request ports, two east response ports,
the east memory port, the AHB-Lite control port, the power-loss input and the
test ports. Each west request is one atomic on a 64-bit word of host memory,
and its response returns the old value on the east port with the same number.
The memory port fetches lines, writes dirty lines back in durability epochs
and receives an acknowledge when an epoch is durable. The design behind these
ports is described in the specification, and the registers in the
`register map <registers.rst>`_.

Ports
-----

``clk`` and ``hclk`` are given in the specification, section Clocks. All
ports but the clocks, resets and ``pl_fail`` are synchronous to the clock in
their row.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``west0_valid``
     - in
     - 1
     - clk
     - request 0 valid
   * - ``west0_ready``
     - out
     - 1
     - clk
     - request 0 ready
   * - ``west0_data``
     - in
     - 256
     - clk
     - request 0 word
   * - ``west1_valid``, ``west1_ready``, ``west1_data``
     - 
     - 
     - clk
     - request 1, as request 0
   * - ``rsp0_valid``
     - out
     - 1
     - clk
     - response 0 valid, answers ``west0``
   * - ``rsp0_ready``
     - in
     - 1
     - clk
     - response 0 ready
   * - ``rsp0_data``
     - out
     - 128
     - clk
     - response 0 word
   * - ``rsp1_valid``, ``rsp1_ready``, ``rsp1_data``
     -
     -
     - clk
     - response 1, as response 0, answers ``west1``
   * - ``mem_rd_valid``
     - out
     - 1
     - clk
     - fill request valid
   * - ``mem_rd_ready``
     - in
     - 1
     - clk
     - fill request ready
   * - ``mem_rd_addr``
     - out
     - 39
     - clk
     - line address (host address bits [43:5])
   * - ``mem_rd_id``
     - out
     - 5
     - clk
     - fill id, {bank[2:0], 0, landing register}
   * - ``mem_fill_valid``
     - in
     - 1
     - clk
     - fill data valid, no ready
   * - ``mem_fill_id``
     - in
     - 5
     - clk
     - id of the fill request answered
   * - ``mem_fill_data``
     - in
     - 256
     - clk
     - the whole line
   * - ``mem_wr_valid``
     - out
     - 1
     - clk
     - write channel valid
   * - ``mem_wr_ready``
     - in
     - 1
     - clk
     - write channel ready
   * - ``mem_wr_cmd``
     - out
     - 2
     - clk
     - 0 write, 1 persist barrier, 2 discard
   * - ``mem_wr_addr``
     - out
     - 39
     - clk
     - line address of a write
   * - ``mem_wr_data``
     - out
     - 256
     - clk
     - line data of a write
   * - ``mem_wr_epoch``
     - out
     - 8
     - clk
     - epoch of a write or barrier
   * - ``mem_durable_valid``
     - in
     - 1
     - clk
     - durability acknowledge, no ready
   * - ``mem_durable_epoch``
     - in
     - 8
     - clk
     - epoch made durable
   * - ``ahb_sel``
     - in
     - 1
     - hclk
     - HSEL
   * - ``ahb_addr``
     - in
     - 12
     - hclk
     - HADDR[11:0]
   * - ``ahb_trans``
     - in
     - 2
     - hclk
     - HTRANS
   * - ``ahb_write``
     - in
     - 1
     - hclk
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - hclk
     - HSIZE
   * - ``ahb_wdata``
     - in
     - 32
     - hclk
     - HWDATA
   * - ``ahb_rdata``
     - out
     - 32
     - hclk
     - HRDATA
   * - ``ahb_ready``
     - in
     - 1
     - hclk
     - HREADY from the bus
   * - ``ahb_readyout``
     - out
     - 1
     - hclk
     - HREADYOUT
   * - ``ahb_resp``
     - out
     - 1
     - hclk
     - HRESP, 0 OKAY, 1 ERROR
   * - ``ahb_irq``
     - out
     - 1
     - hclk
     - interrupt, level, sources in the register map
   * - ``pl_fail``
     - in
     - 1
     - async
     - power-loss warning, active high
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, low in functional operation
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 32
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - shift
     - scan chain outputs, tied low in the RTL

Request and response words
--------------------------

.. list-table:: Request word (``west*_data``, 256 bits)
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - opcode
     - 0 fetch-add, 1 swap, 2 compare-swap, 3 malformed
   * - [17:2]
     - tag
     - request tag, returned in the response
   * - [61:18]
     - address
     - host byte address, 44 bits, bits [2:0] zero
   * - [125:62]
     - operand
     - 64-bit operand
   * - [189:126]
     - compare
     - compare value, used by compare-swap only
   * - [255:190]
     -
     - ignored

.. list-table:: Response word (``rsp*_data``, 128 bits)
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [63:0]
     - value
     - old value of the word
   * - [79:64]
     - tag
     - request tag
   * - [95:80]
     - sequence
     - sequence number of the request
   * - [97:96]
     - status
     - 0 OK, 1 BAD_REQUEST, 2 REPLAYED, 3 DATA_ERROR
   * - [127:98]
     -
     - zero

.. list-table:: Operations
   :header-rows: 1
   :widths: 12 22 66

   * - Opcode
     - Operation
     - New value of the word
   * - 0
     - fetch-add
     - old value plus operand, modulo 2^64
   * - 1
     - swap
     - operand
   * - 2
     - compare-swap
     - operand if the old value equals compare, else the old value

Each operation returns the old value. A request is malformed when its opcode
is 3 or its address bits [2:0] are not zero (section Errors).

Address mapping
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Host address bits
     - Use
   * - [2:0]
     - zero
   * - [4:3]
     - word within the 32-byte line
   * - [7:5]
     - bank
   * - [15:8]
     - line index within the bank (256 lines)
   * - [43:16]
     - line tag (28 bits)
   * - [43:5]
     - line address on the memory port

In a line on ``mem_fill_data`` and ``mem_wr_data``, word w (address bits
[4:3] equal to w) occupies bits [64w+63:64w].

Order
-----

- A well-formed request takes the next 16-bit sequence number. Numbers start
  at 0 after a core reset, increase by one and wrap. Malformed requests take
  no number.
- Requests are numbered in the order they were accepted, and of two
  requests accepted in one cycle, west0's is numbered first.
- Atomics are applied in sequence order. The value in a response is the old
  value after all atomics with lower numbers.
- Responses on one port can leave out of order, between banks and around
  misses. The engine does not require tags to be unique.
- Each accepted well-formed request gets one response, on the east port with
  the number of its west port. The exceptions are a core reset, which loses
  the requests accepted before it, and a log entry lost to an uncorrectable
  error (section Errors).

Handshakes
----------

- A valid-ready transfer completes at a rising ``clk`` edge at which valid and
  ready are both high.
- Once a sender raises valid, it holds valid and the data stable until the
  transfer. The engine withdraws a valid it drives only in two cases, when
  ``rst_n`` falls and after ``pl_fail`` rises, before the discard that
  follows.
- The engine's west ready comes from a flop and does not depend on valid in
  the same cycle. The environment's readies may depend on its own valids.
- West ready is low while the core is in reset, after a core reset until the
  discard is accepted, from shortly after ``pl_fail`` rises until the west
  ports reopen after replay, while the BIST runs, and while the intake or the
  log is full.
- Fill data and durability acknowledges have no ready. The engine takes each
  beat in the cycle it arrives.

Memory port
-----------

Fills
~~~~~

- A fill request carries the line address and a fill id {bank[2:0], 0,
  landing register}, where each bank has two landing registers. At most one
  fill is outstanding per id, so at most 16 fills are outstanding. An id is
  used again only after its fill data has arrived, or after the discard that
  follows a core reset or a power loss.
- The engine requests a fill of a line only after each write of that line
  that it has produced has been accepted on the write channel.
- Memory answers each accepted fill request once, with one beat carrying the
  id and the whole line, unless its power-loss instant cancels the request
  (section Host memory contract). Answers may come in any order and at any
  latency of at least one cycle, at most one a cycle.

Write channel
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - ``cmd``
     - Command
     - Fields used
   * - 0
     - write
     - ``mem_wr_addr``, ``mem_wr_data`` (the whole line), ``mem_wr_epoch``
       (the epoch the line belongs to)
   * - 1
     - barrier
     - ``mem_wr_epoch``, the epoch to make durable
   * - 2
     - discard
     - none

- Fields that a command does not use are ignored by memory.
- The engine sends all writes tagged E before E's barrier, and barriers in
  epoch order.
- E's barrier goes out only after every atomic below E's boundary has been
  answered on its east port.
- Writes of one line come in epoch order. A write tagged E carries no update
  of a later epoch, and the last write of a line tagged E carries the line's
  value at E's boundary.
- After a core reset or a power loss, the discard is the first transfer on
  the write channel, and no fill request goes out before it is accepted.

Durability
~~~~~~~~~~

- Epoch numbers are 8 bits and wrap. The first open epoch after a core reset
  is 0, and each close adds one. After a power loss the numbering continues.
- The open epoch closes when ``EPOCH_INTERVAL`` core cycles have passed since
  the last close (after a core reset, since the reset's release) and it holds
  at least one atomic, or at once on the close command if it holds at least
  one atomic. A close also waits until the
  previous closed epoch has been flushed and while four closed epochs wait
  for their acknowledge.
- Each atomic belongs to the epoch it was stamped with. An epoch's boundary is
  the sequence number of the first atomic of the next epoch.
- At most four barriers are therefore outstanding.
- Memory acknowledges each barrier once, in the order it accepted them, with
  ``mem_durable_valid`` high for one cycle and the barrier's epoch.
- An acknowledge retires the epoch's log entries. An acknowledge for an epoch
  with no barrier outstanding is ignored.
- After the acknowledge of E, the durable image in memory equals the result of
  applying, in sequence order, all atomics below E's boundary. The boundary is
  not seen at the ports. The testbench finds it as the prefix of the sequence
  that the image matches, and checks that the prefix grows with each
  acknowledge.

Host memory contract
~~~~~~~~~~~~~~~~~~~~

The engine relies on these rules, and the testbench's memory model follows
them.

- Memory takes writes, barriers and discards in the order it accepts them.
- A fill returns the line with every write accepted before the fill request
  was accepted, durable or not, minus writes that a discard or a power loss
  dropped.
- Writes tagged E become durable together at E's acknowledge.
- Memory has a power-loss instant of its own, at some time while
  ``pl_fail`` is high. At that instant it keeps only durable data, and it
  cancels the barriers it has not acknowledged and the fills it has not
  answered. From then until it accepts a discard, it drops all writes and
  barriers and accepts no fill request. A barrier acknowledged before the
  instant is durable.
- Memory holds ``mem_wr_ready`` low for a discard until every earlier fill
  request and barrier has been answered or cancelled. Accepting the discard
  drops every accepted write whose epoch has no accepted barrier.
- Memory may hold ``mem_rd_ready`` and ``mem_wr_ready`` low at any time, but
  accepts each request in the end.
- The engine works at any fill and barrier latency. The workload figures
  assume 40 cycles for a fill and 60 for a barrier, and the reset and
  power-loss tests also use fill latencies longer than the tag sweep.

Control port
------------

The control port is an AHB-Lite subordinate on ``hclk``. The register map
lists its addresses, fields, reset values and commands.

- A transfer is taken when ``ahb_sel``, ``ahb_ready`` and ``ahb_trans[1]``
  are high at an ``hclk`` edge (NONSEQ or SEQ). IDLE and BUSY get a zero-wait
  OKAY.
- Registers are 32 bits wide and are accessed as words (``ahb_size`` 2) at
  word addresses. Another size, or an address that the register map does not
  list, gets the two-cycle ERROR response, and such a write changes nothing.
- Transfers complete without wait states, except in the reset release
  described in section Resets.
- ``ahb_rdata`` is zero except in the data phase of a read of the control
  port, wait states included.
- Configuration written over AHB reaches the core through a handshake, and
  status is copied back the same way, so a status read shows the core's state
  of a few cycles earlier. Each command is carried out once, and a command
  written again before the core has taken it is merged with it.
- A command written while the core is in reset gets the ERROR response and
  is not carried out. A command written in the few cycles before a core reset
  may be lost with the core state.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 16 ``clk`` cycles
     - The fabric side of each crossing must see the core's handshake signals
       at their reset values before the core leaves reset. Its synchronizers
       take up to three ``hclk`` periods (7.5 ns, about 8.3 ``clk`` cycles),
       and the minimum is about twice that.
   * - ``hresetn``
     - 8 ``hclk`` cycles
     - The core side must see the fabric's requests fall, and its
       acknowledges must fall back, which takes about three ``clk`` and three
       ``hclk`` periods (10.2 ns, about 4.1 ``hclk`` cycles). The minimum is
       about twice that.

Both resets may be asserted at any time, alone or together. Each releases
on the second edge of its clock after its pin rises.

Core reset alone
~~~~~~~~~~~~~~~~

- From the moment ``rst_n`` falls until the reset has released, west ready,
  ``rsp*_valid``, ``mem_rd_valid`` and ``mem_wr_valid`` are low. No transfer
  completes during a core reset, and a transfer that was offered but not taken
  is withdrawn.
- The reset clears all core state, log pointers included. Requests accepted
  before it get no response and are not replayed.
- After the release the engine sweeps all tags invalid (256 cycles) and sends
  a discard. Fill data and acknowledges that arrive before the discard is
  accepted answer requests from before the reset and are ignored. The west
  ports then open. Sequence numbers and epochs start at 0.
- The fabric registers keep their values and AHB transfers go on as usual,
  except that commands are refused (section Control port). The core takes
  the fabric's configuration again before the west ports open.
- If ``pl_fail`` is high when a core reset releases, the engine handles a
  power loss with an empty log, and the west ports open only after
  ``pl_fail`` has fallen and the discard is accepted.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

- The AHB registers return to their reset values (``EPOCH_INTERVAL`` 100),
  and that configuration is delivered to the core.
- Core traffic goes on. No west, east or memory-port transfer is affected,
  and the new epoch interval applies once it has crossed.
- A command that was crossing when ``hresetn`` fell is carried out once or
  not at all.
- ``ahb_readyout`` is low and ``ahb_irq`` is low while the slave is in reset.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

- A west request offered in the first cycle after a core reset is not taken,
  because the west ports stay closed until the discard is accepted.
- An AHB transfer whose address phase is at the first ``hclk`` edge after
  ``hresetn`` rises is held with ``ahb_readyout`` low until the slave leaves
  reset, and then completes normally. A transfer taken at an earlier edge of
  the reset completes after it with no effect.

Power loss and replay
---------------------

``pl_fail`` is asynchronous. It must stay high for at least 2 ``clk`` cycles.
A low time of less than 2 cycles between two power losses may be taken as one
longer power loss. At the ports a power loss goes as follows, and a second
power loss at any step starts again at step 1.

#. ``pl_fail`` passes a two-flop synchronizer, and the power loss is
   detected at the third ``clk`` edge after the rise, when the west ports'
   open flop falls. West ready falls at the fourth edge, after the intake's
   ready flop, so a request can still be accepted at up to the fourth edge
   after the rise, or the fifth if the synchronizer resolves a cycle late.
   Each request accepted up to then is logged and will be answered.
#. Responses, fill requests and writes that were offered and not yet taken
   may be withdrawn. No new fill request, write or barrier is sent, and fill
   data is ignored, until the discard of step 5 is accepted.
#. Durability acknowledges are taken throughout and retire their epochs. An
   acknowledge that memory gave before its power-loss instant counts even when
   it arrives after ``pl_fail`` rose.
#. The banks sweep all tags invalid, which takes as long as after a core
   reset.
#. When ``pl_fail`` has fallen and the sweep is done, the engine sends a
   discard. It is the first memory-port transfer offered after the power
   loss is detected. Fill requests, writes and barriers offered before then
   may still complete. A barrier that was not acknowledged before the
   discard is accepted will not be.
#. The engine applies each live log entry again, in sequence order. Fills and
   writes go out as in normal operation. An entry whose response had not left
   is answered with status REPLAYED, on the east port of its west port, with
   its tag and sequence number and the old value that this application
   returns. An entry that was already answered is applied without a response.
#. The replayed atomics are stamped with the epoch that was open when the
   power loss was detected. That epoch closes, if it holds at least one
   atomic, and west ready rises again. The epoch's flush, barrier and
   acknowledge follow as for any epoch.

A response is counted as sent when its transfer completes. A malformed request
accepted before the power loss gets its BAD_REQUEST response, or none if the
power loss is detected before the response leaves.

Errors
------

- A malformed request is answered on the east port of its west port with
  status BAD_REQUEST, value 0, its tag and sequence number 0. It is not
  sequenced, logged or applied. It blocks later requests of its port only
  until its response is taken.
- A single-bit error in a bank line or a log entry is corrected and counted.
  Responses and written data carry the corrected value.
- An atomic whose word has an uncorrectable error is not applied, and is
  answered with status DATA_ERROR and the word as read. The word keeps its
  error, and atomics on the other words of the line go ahead. A victim or
  flush write of that line carries the word as read, with no mark on the
  write channel.
- An atomic answered with DATA_ERROR stays in the log, and is applied if a
  power loss replays its entry.
- A log entry with an uncorrectable error is skipped at replay and counted.
  Its request gets no REPLAYED response and its update is lost.
- DATA_ERROR takes precedence over REPLAYED.
- Errors can be injected through the register map. An armed bank injection
  flips bit 0, and bit 1 for a double error, of word 0 of the next line that
  an atomic writes in each bank, in the data or in the check bits. A BIST run
  and the tag sweep do not take it. An armed log injection does the same to
  the first macro word of the next append.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Figure
     - Limit
     - Conditions
   * - Latency of a hit
     - response valid at most 10 ``clk`` cycles after the west transfer
     - no contention: empty bank queue, no flush read and no miss pending in
       the bank, east port ready and free, log not full
   * - Sustained throughput (``workload``)
     - at least 1950 atomics completed per 1000 cycles
     - both west ports valid in every cycle, addresses over a 2 KB working
       set spread over all banks, hits after warm-up, ``EPOCH_INTERVAL`` at
       its reset value, east ports always ready, memory answers fills after
       40 cycles and barriers after 60
   * - Quarter load (``quarter``)
     - used for power
     - one atomic every two cycles, same working set and memory
   * - Idle (``idle``)
     - used for power
     - no requests, all epochs durable

The workload run measures the figure over a window after warm-up and prints
it as ``FIGURE atomics_per_kcycle N``. The log holds 512 entries. An entry is
live from its append until its epoch is acknowledged, and the west ports stop
while the log has no room.

Colliding requests
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Both west ports on one word in one cycle
     - Both are applied, west0's first, and west1's old value includes
       west0's update.
   * - Back-to-back atomics on one word
     - Applied in sequence order through the bypass, with no stall beyond
       the bank's read slot.
   * - Two tags on one index
     - The later atomic is applied after the earlier one, behind it in the
       miss buffer if a miss is pending. A dirty line is written back with its
       epoch before the new line is installed. Values follow sequence
       order.
   * - A hit against a pending fill on its index
     - The hit waits behind the miss and is applied after it, whatever its
       tag. Hits to other indexes go ahead, so their responses can pass.
   * - A fill against a write-back of the same line
     - The fill request goes out only after the write has been accepted, and
       the fill returns data that includes it.
   * - An atomic against a flush of its line
     - An atomic of the closed epoch is included in that epoch's write of the
       line. An atomic of the newer epoch is not. That write then carries the
       line as it stood before the newer atomic, and the line stays dirty in
       the newer epoch and is written again with it.
   * - A close against an atomic on the spine
     - The atomic belongs to the epoch stamped on it. The close falls between
       two sequence numbers, and the closed epoch's durable image holds
       exactly the atomics below that boundary.
   * - A held response against its epoch's barrier
     - The barrier waits until the response has left (section Write
       channel), so a response held back by ``rsp*_ready`` delays the
       epoch's acknowledge. A power loss before the response leaves replays
       the atomic and answers it with status REPLAYED.
   * - A power loss against an acknowledge
     - The acknowledge is taken and retires its epoch, whether it arrives
       before or after ``pl_fail`` rises, and the epoch's atomics are not
       applied again. A barrier that memory had not acknowledged by its
       power-loss instant gets no acknowledge, and its atomics are replayed.
   * - A late answer against a reused id
     - A fill id is reused only after its answer, and an epoch number is not
       reused while its barrier is outstanding. Fill data from before a core
       reset or power loss arrives before the discard is accepted and is
       ignored. An acknowledge from before a power loss counts as above. One
       from before a core reset matches no outstanding barrier and is
       ignored.
   * - An AHB access against a core reset
     - Transfers complete as usual and the fabric registers keep their
       values. The configuration reaches the core before the west ports open.
       A command written during the core reset gets the ERROR response and
       is not carried out. A status read may show the state from before the
       reset until the core has reported again.
   * - A malformed request
     - BAD_REQUEST on the matching east port (section Errors). Nothing else
       changes.
   * - A BIST start against traffic
     - Refused unless the engine is idle and all epochs are durable. West
       ready is low from the cycle before the start pulse reaches the core,
       a refused start included, and while the BIST runs.
   * - A close command against a timer close
     - The epoch closes once.
