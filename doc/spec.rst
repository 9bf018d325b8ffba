Windlass-AUE specification
==========================

Windlass-AUE applies remote one-sided atomics for a persistent-memory
SmartNIC. Two west ports take fetch-add, swap and compare-swap requests on
64-bit words from the receive transport. The engine numbers each request,
appends it to an ordered log and applies it in one of eight write-back banks.
The old value goes back on the east response port that pairs with the
request's west port. Dirty lines reach host memory in durability epochs over
the east memory port, and after a power loss the log lets the engine rebuild
the updates that host memory had not yet made durable.

The block is built in ASAP7 as two levels: the bank is hardened once as the
level ``bank`` and placed eight times in the top level ``windlass`` (section
Hierarchy). Ports, word layouts,
protocols and the figures that verification needs are given in the interface
specification. Register addresses and fields are given in the
`register map <registers.rst>`_.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Unit
     - Function
     - Storage
   * - ``request_intake`` (2)
     - West port register, two-entry skid buffer, field checks
     - 2 x 3 x 256 b flops
   * - ``sequencer``
     - Sequence and epoch stamp, bank steering, log-space stall, close marker
     -
   * - ``log_unit``
     - SEC-DED encode, two appends a cycle, replay reads, retire pointer,
       answered bits and answered pointer
     - 4 x 256x128, 512 flops
   * - ``bank`` (8)
     - Eight-entry queue, read, correct, apply, write back, miss buffer, flush
       engine, push buffer, response buffer, pin registers and credit counters
     - 256x256, 256x32, 256x34, 2 x 256 b landing registers, 2 x 256 b
       dirty maps
   * - ``response_landing`` (8)
     - Lands one bank's responses on credits and offers each arbiter the
       oldest one for its port
     - 3 x 98 b flops
   * - ``response_arbiter`` (2)
     - Collects old values from all landings for one east port
     -
   * - ``memory_port``
     - Landings of the banks' fill requests and pushed lines, fill data,
       write channel, barrier, discard, durability acknowledge
     - 8 x 300 b line landings
   * - ``epoch_controller``
     - Epoch timer and close, flush progress, barrier, retire on acknowledge
     -
   * - ``replay_unit``
     - Reset and power-loss sequence, tag sweep, log replay
     -
   * - ``mbist``
     - March C- on all 28 macros, started and read over AHB
     -
   * - ``control_regs``
     - AHB-Lite slave, registers, clock-domain crossings
     -

Macros, clock gates and synchronizers are used only through the wrappers
``sram_256x128``, ``sram_256x256``, ``sram_256x32``, ``sram_256x34``,
``clock_gate``, ``sync_bit`` and ``reset_sync``. Each macro wrapper holds the
macro, its clock gate and its BIST multiplexer.

Size
----

The bank count ``NUM_BANKS`` in the package is the sizing parameter, and it
is 8. The statement of work accepts four to eight banks after trial synthesis.
We had planned on eight banks at about 97,000 synthesized cells. Trial
synthesis of the full RTL gave the figures below, and sign-off fits about
110,000 synthesized cells on one level on this machine.

.. list-table:: Trial synthesis
   :header-rows: 1
   :widths: 12 22 18 18 30

   * - Banks
     - Inferred clock gates
     - Cells
     - Registers
     - Area with macros (um2)
   * - 8
     - no
     - 210,164
     - 46,594
     - 63,960
   * - 8
     - yes
     - 172,987
     - 46,594
     - 60,734
   * - 4
     - yes
     - 94,804
     - 25,542
     - 34,471

A bank is therefore about 19,500 cells and 5,260 registers, and the rest of
the engine about 16,600 cells. The data macro has no write mask, so a bank
carries whole lines through correct, apply and write back. The statement's
figure of about 85,000 placed cells is corrected to about 175,000 synthesized
cells over both levels.

The first full pass (runs r08 to r11) built four banks on one flat level. Its
reports show why that was not enough:

- The workload gave 959 atomics per 1000 cycles against 1950. Four banks
  have a read-slot capacity of exactly two atomics a cycle, which is all that
  the two west ports offer, so every flush read, retried atomic or idle slot
  is lost to throughput.
- Quarter-load power was 71.1% of full load against 40%, because full load at
  four banks is about one atomic a cycle (review T2). Idle power was 22.8%
  against 15%.
- The design held 16 of the 28 macros.

Eight banks on one level (about 173,000 cells) do not fit sign-off, so we
took the fallback for size of the design review (R8): eight banks, with the
bank hardened as its own level (section Hierarchy).

Hierarchy
---------

.. list-table:: Levels
   :header-rows: 1
   :widths: 14 46 22 18

   * - Level
     - Contents
     - Synthesized cells (plan)
     - Macros
   * - ``bank``
     - Queue of eight entries, pipeline, miss and push buffers, flush engine,
       dirty maps, BIST access to its macros
     - 19,500
     - 256x256, 256x32, 256x34
   * - ``windlass``
     - Intakes, sequencer, log, spine, a coarse clock gate for each bank,
       response landing and arbiters, memory port, epoch controller, replay,
       BIST, control registers, and the eight blocks ``gen_bank[0..7].u_bank``
     - 20,000 of its own
     - 4 x 256x128

The bank keeps these rules at its boundary, so that its RTL, its abstract and
its Liberty view agree pin for pin and every path across the boundary is
timed from a flop to a flop:

- The bank is instantiated with no parameter override. Its ports are plain
  packed vectors. The top adds the bank number to the line addresses that a
  bank sends, so the bank needs no number.
- Every functional input lands in a flop near its pin, and every output comes
  from a flop. A ready that would cross the boundary combinationally is a
  credit instead (section Bank pipeline gives the credit loops). A request
  credit is held for four or five cycles, and the bank queue holds eight
  entries (review H5, section Throughput).
- The test pins ``test_mode``, ``scan_en``, ``scan_in[3:0]`` and
  ``scan_out[3:0]`` are not registered (review H6). The bank stitches its
  flops into four scan segments. Chain k of the block's 32 is a segment of
  the top's own flops followed by segment k mod 4 of bank k div 4.
- ``rst_n`` is registered at the bank's pin, so every bank leaves reset one
  cycle after the top's logic, well inside the 256-cycle tag invalidation.
- The hierarchy adds no pipeline stage (review H1). The sequencer register
  drives the spine straight into the bank's queue, and each bank's response
  register drives one registered merge stage for each east port.
- ``clk`` enters each bank at one pin, from the bank's coarse clock gate at
  the top. The gate and its enable terms are given in section Power intent.

Each level's sign-off times that level alone, the top with the bank's Liberty
view. The project's own flat timing check (``make flat-timing``) times the
whole block from both levels' final netlists and extracted parasitics, in both
modes at SS and FF with 5% OCV. Where the two disagree, the flat figure
stands.

Request path
------------

An atomic moves through registered stages from the west edge to the east
edge. The table assumes a hit with no contention.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Stage
     - Place
   * - 0
     - West transfer into the port register
     - west strip
   * - 1
     - Sequence and epoch stamp, bank decode, log entry encode
     - west strip
   * - 2
     - Log write in both ways, request spine to the bank queue
     - west strip, spine
   * - 3
     - Bank issue, macro read
     - bank
   * - 4
     - SEC-DED correction, tag compare
     - bank
   * - 5
     - Apply, old value to the response queue
     - bank
   * - 6
     - Write back, response spine
     - bank, spine
   * - 7
     - East port arbitration into the output register
     - east strip
   * - 8
     - Response valid at the east edge
     - east edge

The path takes 8 cycles. Against the bound in the interface specification
(section Latency and throughput) that leaves one spare spine stage and one
cycle of read-slot alignment. A response never leaves before its log entry is
written.

The sequencer takes requests in the order they were accepted, west0 before
west1 within a cycle, and stamps each with the next sequence number and the
open epoch. Each intake head ages while it waits, so the order survives a
stall. A request is taken only when its bank has a queue credit and the log
has room. A close marker does not hold the west heads, because it has spine
wires of its own (section Epochs and durability). The west ports close while the free log entries are fewer than a
reserve. After the ports close, at most ten more requests reach the log (two
cycles of both ports, both skid buffers and one cycle of takes), and the
reserve covers them. An accepted request therefore always finds a log entry,
even when a power loss arrives with the log nearly full and nothing retires.
The unit interfaces give the size of the reserve.

A log entry holds opcode, word address, operand, compare value, sequence
number, epoch, west port and request tag. That is 240 bits, stored as two
120-bit halves with 8 check bits each. One answered flop per entry is set when
the entry's east response leaves and cleared by the entry's append. The log
also keeps an answered pointer, below which every live entry has been
answered. An entry stays live until its epoch is acknowledged.

Bank pipeline
-------------

Each bank is a direct-mapped slice of 256 lines of 32 bytes. Its data,
check-bit and tag macros are read together and written together. The address
bits that select bank, line index and tag are given in the interface
specification (section Address mapping). All hazards in a bank are keyed by
line index, because a direct-mapped bank replaces whatever line holds the
index.

- Issue starts one operation in every other cycle. Parked atomics from the
  miss buffer go first, then the oldest entry of the eight-entry queue. A
  flush read takes a slot that no atomic wants, and every eighth slot while
  it waits, so that the flush still ends under full load. A bank reads only
  in even
  cycles and writes only in odd cycles, so an atomic holds the single macro
  port for two cycles, with its read in cycle c and its write in c+3.
- Correct captures the macro outputs in the cycle after the read and in no
  other cycle, because a macro's output is undefined after a cycle without
  enable. It corrects all four 64-bit words and compares the tag.
- Apply computes the new word. Its result register feeds its own operand
  multiplexer, which is the bypass loop for the next atomic on the same word.
  The last-written line and its tag are forwarded to the next read of the same
  index, because that read (c+2) comes before the write (c+3) and the write
  covers the whole line.
- Write re-encodes the four words and writes data, check bits and tag. A
  word read with an uncorrectable error goes back with its stored check bits,
  so the error stays visible, and an atomic on that word is not applied.

A miss parks the atomic in a four-entry miss buffer at apply. If the line in
the index is dirty, the atomic pushes it as the victim with its epoch and
marks it clean in its write slot, and the miss buffer then requests the fill.
Later atomics whose index matches a parked atomic join the buffer behind it,
in order and whatever their tag, and hits to other indexes go ahead. A fill
request goes out only when one of the bank's two landing registers is free,
and is bound to it, so at most two fills per bank are in flight. Fill data
waits in that landing register. The parked atomic then
passes the pipeline again with the fill data in place of the macro read and
writes the whole line. Atomics that joined it issue again in order once it
has left. A full miss buffer stalls the queue, and so does a full response
buffer (six responses a bank).

The push buffer holds two lines with their address and epoch, so that a flush
read, a victim or a copy on write does not wait for the write channel at
apply. A flush read reserves its entry at issue. An atomic that needs an
entry and finds none free at apply is parked in the miss buffer and retried,
so it never holds the queue head. A bank holds a fill request while its push
buffer holds a write of the same line, and the memory port holds a fill
request while either staged write (the write channel output register or its
skid entry) is of the same line, until the write channel has accepted that
write. A line sent to the memory port waits in that bank's line landing,
and the memory port also holds the bank's fill request while the landing
holds a line of the same address. With the host
memory contract this makes a fill return all writes of its line that the
engine produced before it.

The bank is a level of its own, placed eight times. Every functional input
lands in a register at its pin. Each spine slot lands in a queue register
of its own, whose load its valid enables, and the queue entries are written
from these registers one cycle later, steered by registers only. Issue can
take the older landed atomic in the cycle it lands. The fill data lands in
the landing register that its valid names, and the close marker, open
epoch, drop, sweep start, error injection, BIST bus, credit returns and
``rst_n`` land in pin registers. All banks therefore leave
reset together, one cycle after the top level's logic. Every output comes
from a register, and the test pins (``scan_en``, ``test_mode``,
``scan_in``) are used as they come. No ready crosses the boundary. A sender
holds a credit count for the receiver's registers, and the receiver returns
each credit from a register when it frees the entry.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 12 30

   * - Transfer
     - Sender
     - Receiver
     - Credits
     - Credit returned when
   * - Request
     - sequencer
     - bank queue
     - 8
     - the bank issues the entry
   * - Response
     - bank
     - ``response_landing``
     - 3
     - an arbiter takes it
   * - Fill request
     - bank
     - memory port landing
     - 1
     - the fill request is staged
   * - Pushed line
     - bank
     - memory port landing
     - 1
     - the write channel stages it

A credit can be used again at most three cycles after the receiver frees
its entry. A queue credit is held from the sequencer's take through the spine,
the queue write, the issue and the credit's return, four cycles at least and
five when the read waits for an even cycle, and longer behind other entries.
A landing offers each east arbiter the oldest response it holds for that
arbiter's port, so both ports can take from one landing in a cycle. It
returns one credit a cycle, and a second freed entry is returned in the
next cycle. A response that finds no other for its port passes straight on
to the arbiter, so the hierarchy adds no stage to the hit path (8 cycles, 9
when the read waits for an even cycle). A bank counts a
pushed line as held for its epoch until the line's credit is back, because
only then has the memory port staged the line ahead of any barrier.

Throughput
~~~~~~~~~~

The workload offers two atomics a cycle against two east ports that take one
response a cycle each, so every cycle in which an east port has nothing to
send is lost for good. The slot and stall accounting of the workload run
(``make slots``) placed the loss on the hardened RTL. We fixed it at its
cause in four steps, each measured over the bench's 2000-cycle window.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - Change
     - Atomics per 1000 cycles
     - West stalls (west0, west1)
     - Flush slots
     - Reissued slots
   * - Hardened bank, six-entry queue
     - 1809
     - 8.8%, 10.5%
     - 11.6%
     - 7.0%
   * - Close marker beside the atomics of the next epoch
     - 1829
     - 7.8%, 9.2%
     - 11.0%
     - 7.2%
   * - Flush reads in the slots that atomics leave
     - 1898
     - 5.0%, 5.5%
     - 8.6%
     - 4.6%
   * - Landing heads for each port, six responses a bank, three credits
     - 1968
     - 1.2%, 1.7%
     - 8.0%
     - 5.1%
   * - Eight-entry queue
     - 1978
     - 1.2%, 1.4%
     - 7.9%
     - 4.5%

- The close marker held both west heads for a cycle, which closed each port
  for two.
- A flush read and an atomic took turns for about 60 of every 100 cycles,
  because the write channel needs that long for the 64 lines of an epoch.
  Each line needs one push per epoch, and a copy on write pushes it in the
  atomic's own slot.
- Most remaining stalls came from the response path. A landing offered only
  its oldest response, so a response for an idle east port waited behind one
  for a busy port, the bank's response buffer filled and its queue stopped.
  About half of the east ports' idle cycles had such a hidden response.
- Once responses flowed, a deeper queue paid. Eight entries cover the
  four- or five-cycle credit loop and a burst of both ports to one bank.

Over an 8000-cycle window the workload gives 1979. The remaining stalls are
queue credits (about 1%) during the bursts after a close, when reissued
atomics wait for push buffer room (4.5% of the slots). Hits stay at 9
cycles. The changes add about 2,860 cells to a bank (21,886 synthesized,
6,243 registers).

Epochs and durability
---------------------

The epoch controller closes the open epoch when ``EPOCH_INTERVAL`` core
cycles have passed since the last close and the epoch holds at least one
atomic, or at once on the
close command. Both come from AHB registers. Only one epoch is flushed at a
time, so a close waits until the previous closed epoch is flushed in all
banks.

The close travels to the banks as a marker on wires of its own beside the
request spine, in the cycle after the epoch's last atomic. Atomics taken in
that cycle belong to the next epoch and travel with the marker. A bank takes
the closed epoch from the marker one cycle after it lands, before any of
them reaches its correct stage. Each
atomic belongs to the epoch stamped on it, so a close splits the sequence at
one number, the epoch's boundary.

Each bank keeps two 256-bit dirty maps in flops, selected by the parity of the
epoch number. An atomic sets the map of its own epoch, even when it writes
after that epoch has closed. The tag keeps the dirty bit and the low 3 bits of
the epoch of the last write. Three bits are enough because a dirty line
belongs either to the open epoch or to the one being flushed, and the bank
rebuilds the full number from the open epoch.

- The dirty maps, the flush command and the epoch bookkeeping sit outside the
  bank's coarse clock gate. A pending flush command opens the gate, so an idle
  bank still flushes.
- The flush engine walks the closed epoch's map and clears each bit when it
  issues the flush read. While the map is not empty, flush reads take the
  read slots that atomics leave, and every eighth slot while one waits.
  Most lines of the closed epoch then leave by copy on write in an atomic's
  own slot. A flush read pushes the line only if
  its tag is dirty in the closed epoch, and a tag write in the next write
  slot then marks the line clean. Otherwise it pushes nothing and writes no
  tag, because the search works on a registered map and can name a line that
  was cleared a cycle before.
- An atomic of the closed epoch that applies while the flush read of its
  index is in its read stage does not set the map bit again, because that
  flush read takes the atomic's line by forwarding.
- A flush read takes the forwarded last-written line only if the atomic that
  wrote it belongs to the closed epoch. Otherwise the flush pushes the line as
  it stood before the newer epoch's write, and the clean-tag write is
  suppressed because the line stays dirty in the newer epoch.
- An atomic of the newer epoch that finds its line dirty in the closed epoch
  first pushes the old line for the closed epoch and then applies (copy on
  write), unless a flush read of that index is already in flight. This check
  against the bank's in-flight flushes is the second one-cycle loop.

The last write of each line for an epoch carries that epoch's final value,
and no write tagged with an epoch carries an update of a newer epoch.

A bank reports epoch E flushed once it has received E's close marker, E's map
is empty, and its queue, pipeline, miss buffer and push buffer hold nothing of
E. When all banks have reported and the log's answered pointer has passed E's
boundary, the epoch controller asks for a persist barrier for E, which goes
out behind every write staged before it. The barrier waits for the answers
because a power loss drops a response that is still held at an east port, and
the entry must then still be in the log for the replay to answer it. E's
durability acknowledge retires the log entries below E's boundary. Epochs
become durable in order. The interface specification (section Durability)
gives the numbering and the number of closed epochs that may wait for an
acknowledge.

Power loss and replay
---------------------

``pl_fail`` is the card's power-loss warning. The engine keeps its clock, its
control state and the log, and treats the bank contents as lost. The replay
unit runs the steps below, and a second power loss at any step starts them
again.

#. The west ports close, and ``pl_active`` and ``drop`` rise. Requests
   already accepted are still stamped and logged, but none goes to a bank.
#. While ``drop`` is high, the banks, the response arbiters and the memory
   port discard their queues, pipelines, miss buffers, push buffers, dirty
   maps, held responses and staged writes. Once the intakes and the sequencer
   have drained into the log, the banks write all tags invalid, one index a
   cycle in all banks together, and ``drop`` falls when the sweep is done.
#. Durability acknowledges are still taken and still retire the log, because
   memory acknowledged them before its power-loss instant.
#. Once ``pl_fail`` has fallen, the memory port sends a discard. Until memory
   accepts it, nothing else goes out on the memory port and fill data is
   ignored. A closed epoch whose barrier has not been acknowledged by then is
   forgotten.
#. The replay unit reads the live log entries in sequence order and offers
   each to the sequencer with its original sequence number. The sequencer
   does not log them again. An entry whose answered bit is clear is answered
   with status REPLAYED, and an answered entry is applied without a response.
   An entry with an uncorrectable error, or whose stored sequence number is
   not its place in the log, is skipped.
#. The replayed atomics are stamped with the epoch that was open at the power
   loss. The replay unit closes that epoch and reopens the west ports once its
   close marker has gone out.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 20 50

   * - Macro
     - Count
     - Use
     - Organization
   * - ``fakeram_256x128``
     - 4
     - ordered log
     - two ways (even and odd sequence numbers), each two macros wide and 256
       entries deep
   * - ``fakeram7_256x256``
     - 4
     - bank data
     - one 32-byte line per word
   * - ``fakeram7_256x32``
     - 4
     - bank check bits
     - 8 check bits for each 64-bit word
   * - ``fakeram7_256x34``
     - 4
     - bank tags
     - valid, dirty, epoch (3 bits), line tag (29 bits)

- A macro's enable is asserted only in a cycle that reads or writes it. The
  enable also gates the macro's clock in its wrapper, and it comes from a flop
  through at most two gates.
- The BIST runs March C- on all 28 macros at once through the wrappers'
  multiplexers, and reports pass or fail for each macro. It ends with all
  words zero, so all tags read invalid afterwards. A start is refused while
  the engine is not idle or any epoch is not yet durable, and the west ports
  stay closed while it runs.
- The kit's macro models OR each write into the old word. All simulations of
  the project use the project's own models of the same ports, which store the
  word as written.
- The project's macro models can hold a stuck-at fault, which is off unless a
  plusarg names it. ``+stuck_<macro>=ADDRESS:MASK[:VALUE]`` (for example
  ``+stuck_fakeram7_256x32=200:2000``) holds the bits set in the hexadecimal
  MASK at VALUE, 0 if not given, in every read of word ADDRESS of every
  instance of that macro, and leaves the stored word as written. The
  testbench's ``ecc`` run uses stuck data bits for single and double errors in
  words 2 and 3 and stuck check and tag bits for the BIST, and its
  ``powerloss`` run a stuck log bit for correction at replay. The testbench
  reads the same plusargs to know which BIST and ECC results to expect.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 46

   * - Clock
     - Port
     - Frequency
     - Domain
   * - ``clk``
     - ``clk``
     - 1.1 GHz (909 ps)
     - everything but the AHB slave
   * - ``hclk``
     - ``hclk``
     - 400 MHz, asynchronous to ``clk``
     - AHB-Lite slave and its registers

- The ``clk`` tree starts at its pin in the middle of the south edge. The
  clock gate of each macro takes its clock from a level above the leaf buffers
  of the bank flops, so the macro clock pins arrive 30 to 50 ps before the bank
  flops. Macro input hold is then covered by clock-to-output, and the read path
  gains that time.
- Each bank's ``clk`` pin is driven by that bank's coarse clock gate in the
  top level, and the bank's own tree starts behind it.
- The ``hclk`` tree is local to the AHB slave at the east end of the spine,
  next to the AHB pins.
- Configuration crosses from ``hclk`` to ``clk``, and status back, through
  request and acknowledge handshakes with held data. ``pl_fail`` crosses
  through a ``sync_bit``, and each reset releases through a
  ``reset_sync``. No other signal crosses between the domains.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Each
asserts asynchronously and releases on the second edge of its clock through
its ``reset_sync``. All other registers have a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous reset.

- The synchronized core reset forces west ready and all valids that the block
  drives low at once, after their flops, because a flop with synchronous reset
  would still complete a handshake at the first edge of reset.
- The AHB slave forces ``ahb_readyout`` low in the same way while its reset
  is asserted. It captures the address phase in flops without reset, so a
  transfer that starts while its reset is being released waits with wait
  states and is then carried out.
- After a core reset the banks sweep all tags invalid, the memory port sends a
  discard, and only then do the west ports open. The core takes its
  configuration from the fabric registers again before the ports open.
- A reset of one domain alone leaves the other domain running. The interface
  specification (section Resets) states what each reset alone does at the
  ports, and gives the minimum length of each reset with its derivation.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14 28

   * - Mode
     - Clocks
     - ``test_mode``
     - ``scan_en``
     - Timed
   * - ``func``
     - ``clk`` and ``hclk`` at their functional frequencies
     - 0
     - 0
     - each clock alone, crossings by maximum delay
   * - ``shift``
     - both at 100 MHz from their ports
     - 1
     - 1
     - both clocks together

- ``test_mode`` holds all clock gates open and bypasses the reset
  synchronizers, so the reset pins drive the resets directly.
- Scan replaces all flops except the synchronizer and reset-synchronizer
  flops. Placement stitches them into 32 chains balanced to within one flop.
  A chain starts and ends on core flops, and one that holds fabric flops
  passes into them and out of them once each, through a lockup latch at each
  change. ``scan_in`` is timed against ``clk``, and a chain that began on a
  fabric flop missed its one-period limit between the clocks by 130 ps
  (r30). The fabric tree is shorter than the core tree, and a chain that
  ended on a fabric flop missed hold at ``scan_out`` in shift mode.
- The final layout has 23,602 scan flops in chains of 737 or 738 flops, a
  shift of about 7.4 us at 100 MHz.
- ``scan_out`` is tied low in the RTL. The chains exist only in the netlist,
  where each ``scan_out`` is the AND of its last flop and ``test_mode``, so
  it stays low in functional mode as in the RTL.
- Shift mode holds both resets released, since a reset would clear the
  shifted bits. Functional crossings between the clocks that end on a D pin
  are not checked for hold in shift mode, because every scan flop then takes
  its scan input and the other flops are synchronizer stages.

Power intent
------------

The block has one supply (``VDD``, ``VSS``) and no power switching or
retention. Power is saved by clock gating.

- Each bank has a coarse clock gate in the top level, in front of its
  ``clk`` pin, and none inside. Its enable is the OR of the terms below, and
  its test enable is ``test_mode``. Anything that writes a bank is among
  them.
- Each wide register group (port registers, skid entries, spine and response
  registers, miss and push buffers) has a separate gate, opened by its load
  enable.
- The log, epoch, replay, BIST, intake and control registers load only when
  they take new data, so that synthesis gates them. The answered bits of the
  log are gated in groups of eight, and the log decoders sit behind a gate
  opened by ``raw_valid_q``.
- A reset reaches the registers through an untimed path and enters no gate
  enable, except the core reset at each bank's coarse gate (below). A gated
  register with a reset opens on a registered copy of the reset instead, so
  it takes its reset value at the second edge of a reset at the latest. Each
  reset lasts at least two edges.
- Each macro clock is gated with the macro's enable, because the macro model
  charges its full clock energy on each edge whatever the enable. That is
  1.345 pJ an edge, or 2.96 mW per macro with the clock running (estimate,
  abstract model).
- Each gate enable comes from a flop through at most two gates.
- In an idle cycle no macro enable is asserted. A cycle is idle when the
  engine holds no request, flush, fill, write, replay, sweep or BIST work.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Term
     - Covers
   * - ``bank_wake_q``
     - The bank's next request, close marker or fill data. The register is
       loaded with the spine register that carries it, so the gate passes the
       edge that lands it.
   * - ``busy``
     - The bank's own register, high while its queue, pipeline, miss, push or
       response buffer, flush or sweep holds work, while a credit is owed, and
       in the cycle after a request, marker or fill arrives
   * - ``control_active``
     - Drop, sweep start, bank error injection and BIST, from their own
       registers
   * - ``control_active_q``
     - The cycle after each of these, so the bank clocks in their fall
   * - core reset
     - ``core_rst_n`` and its registered copy. The reset asserts
       asynchronously, so the gate opens at once from any state, and it stays
       open for the edge on which the bank's pin register leaves reset.

The core reset is the one reset that enters a gate enable, because a gated
bank must still take its reset.

Of the registers of these units, the following stay on the free clock:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Registers
     - Reason
   * - Synchronizer and reset-synchronizer flops
     - They sample every edge.
   * - Epoch interval timer (``timer_q``)
     - It counts time.
   * - Status snapshot of the control registers (``status_q``,
       ``status_valid_q``, ``baseline_valid_q``)
     - It clears in the cycle in which the synchronized core reset is seen,
       and synthesis keeps that bit out of gate enables.
   * - Single-bit valids, flags, pulses and reset copies
     - Fewer than four bits share an enable.

Power is measured at TT, 25 C, with activity from the testbench runs
``workload`` (full load), ``quarter`` and ``idle``, whose traffic is defined in
the interface specification (section Latency and throughput).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Limit
   * - Standard-cell power, idle
     - at most 15% of full load
   * - Standard-cell power, quarter load
     - at most 40% of full load
   * - Macro enables in an idle cycle
     - none
   * - SLVT cells
     - at most 28% of all cells

Floorplan
---------

The top level holds eight copies of the bank (section Bank floorplan), the
four log macros and its own cells. Data flows from west to east. The bank
copies stand in two rows of four against the north and south edges, with the
spine between them, and every copy turns its spine edge toward the spine, so
the north row is mirrored in y. The log macros stand at the west end, and
the east strip beside the east pins holds the response arbiters, the memory
port, the epoch controller and the control registers. The floorplan script
(``flow/windlass/floorplan.py``) places blocks, macros, keep-outs and pins
from the top's synthesized netlist, the bank's synthesized netlist and the
bank's abstract. The figures below come from the script on the top netlist
of commit ``d83d72c`` and the bank's views of the same RTL. The layout
results are kept in the run records (``runs/``).

.. list-table:: Sizes
   :header-rows: 1
   :widths: 44 56

   * - Item
     - Size
   * - Bank copy (abstract)
     - 87.264 x 120.690 um, 447 rows
   * - Spine
     - 49.14 um, 182 rows
   * - Core height
     - 2 x 120.690 + 49.14 = 290.52 um, 1,076 rows
   * - West end
     - 16.72 + 16.00 + 16.72 = 49.44 um
   * - Gaps beside and between bank columns
     - 5 x 5.40 = 27.00 um
   * - East strip
     - 21.42 um
   * - Core width
     - 49.44 + 27.00 + 4 x 87.264 + 21.42 = 446.92 um, 447.01 um on the
       grids
   * - Core, die
     - 447.01 x 290.52 um (1.54 to 1), die 451.33 x 294.84 um

On the frozen RTL (run r30) the bank is 4 um taller and the top's own cells
6,511 um2, which gives a core of 445.34 x 312.12 um (1.43 to 1), a die of
449.66 x 316.44 um and 52.1% over both levels. The table and the paragraph
below give the figures of run r26.

Cells count at the size of their scan flops at both levels: 6,005 um2 of
the top's own, and 3,400 um2 of cells and 3,519 um2 of macros in each bank.
With the log macros (5,618 um2) that is 66,979 um2, or 51.6% of the core
over both levels. Sign-off counts each bank copy as a block and reads 73.8%.

At 62% over both levels the core would be 108,031 um2, about 403 x 269 um
at 1.5 to 1. The outline cannot come down to that, because its width is
fixed by the blocks: four bank columns, the two log columns and the gaps
take 425 um before the east strip, and the height is two bank rows and the
spine. The spine was first 25 um, as planned, but the top's global route
then needed 144,000 tracks more than it had (run r20). Every pushed line,
response and fill request of the eight banks runs along it to the memory
port and the response arbiters, about 5,000 nets across any cut between the
bank columns, and the spine was widened to 49 um for them (runs r22 to
r26).

Even at 49 um the spine's global route overflowed between bank columns 2
and 3 (runs r35 to r48). On r45's placement 2,859 nets crossed the middle of
column 2, about 1,000 of them pushed lines and 400 responses, because the
memory port and the response arbiters selected among the eight banks in the
east strip. From run r49 they gather their selection column by column
instead (``column_merge``). Banks b and b + 4 share a column, and each
column's merge adds the selected one of its two banks to what comes from the
west, so one pushed line (300 bits) and one response for each port (98
bits) pass each column. The function is that of the frozen RTL. Synthesis
keeps each merge as a unit, so that placement can put it beside its column,
and on r49's placement 1,739 nets cross the same cut. The select signals
travel west before the merged value travels east, which lengthens these
paths by the width of the die.

- The spine height is at least 48 um, and the row count of the core comes
  to 4 modulo 8. The core's top edge then lies half an M4 pitch off the grid
  that the south row's pins sit on, so the pins of a mirrored copy flush
  with it lie on M4 tracks whatever the bank's height.
- Each copy's lower left corner lies on the 0.048 um pitch of M4 and M5, so
  its spine-edge pins lie on M5 tracks and its side pins on M4 tracks. The
  copies are placed as blocks with their orientation given (MX in the north
  row, R0 in the south row).
- The gaps of 5.4 um beside every bank column carry the side pins of two
  neighbours on M4 up to M7, the clock and reset from the south edge, and
  hold buffers.
- A soft blockage 1.08 um deep lies along every spine edge and 3 um deep in
  front of each log macro's pin edge. The two log macros of a row face each
  other across a channel of 16 um, and each pin column lies on an M5 track.
- No unit is held in a region. The placer puts the AHB slave at the east
  end of the spine, next to its pins (review row T5), and the memory port
  and response arbiters between the east strip and the middle of the
  spine. A region that held the memory port in the east strip made global
  routing worse by far (run r21), and one that held the control registers
  there made the coarse clock gates' enables late (run r25).

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 48 22 16

   * - Edge
     - Ports
     - Layers
     - Pins
   * - West
     - ``west0_*`` and ``west1_*``, between the log macros of the two rows
     - M4 and M6
     - 516
   * - East
     - ``mem_fill_*`` level with the spine, then ``mem_rd_*`` and ``rsp0_*``
       below it and ``mem_wr_*``, ``mem_durable_*`` and ``rsp1_*`` above it,
       0.24 um apart
     - M4 and M6
     - 884
   * - North
     - ``ahb_*``, ``pl_fail``, ``hclk``, ``hresetn``, ``test_mode`` and
       ``scan_en`` over the east strip, and ``scan_in[k]`` and
       ``scan_out[k]`` over the column of bank k div 4
     - M5 and M7, scan pins on M7
     - 156
   * - South
     - ``clk`` and ``rst_n`` in the gap between banks 5 and 6
     - M7
     - 2

Every pin lies on a track of its layer.

Routing
~~~~~~~

Signals use M2 to M7, and M8 and M9 carry only power. The banks block M1 to
M5, so over them the top has M6 east-west and M7 north-south. The request
and fill broadcasts and the banks' pushed lines, responses and fill requests
run in the spine and over the bank rows on M6, and reach the spine-edge pins
on M5. Global routing keeps back 5% of M6 and M7, which carry no cell pins
over the banks.

Power grid
~~~~~~~~~~

- Cell rails run on M1 and M2, and M5 straps at a pitch of 5.4 um outside
  the banks. M6 straps (pitch 10.8 um) and M7 straps (pitch 21.6 um) cover
  the top outside the banks. Over each bank a grid of its own keeps them at
  twice these pitches, so that more M6 and M7 tracks remain for the buses,
  and drops vias from M6 onto the bank's M5 straps, its supply pins.
- M8 and M9 form a mesh that carries nothing else. VDD and VSS bumps each
  lie on a 50 um grid over the block, offset from each other by 25 um, and
  each bump sits on a group of three straps of its net on M8 and on M9. The
  bumps are the sign-off feed points.
- The vias between M6 and M7 have a cut pitch of 0.078 um in the core grid
  and over the banks, and those between M8 and M9 one of 0.114 um, because
  the default arrays break the cut spacing rules.
- The top's share of the drop is 1.2% at the workload's power, at its own
  cells and at every bank's supply pins, and the bank's share is another
  1.2%.

Clock tree
~~~~~~~~~~

The ``clk`` tree is built by the tool from the south pin, through each
bank's coarse clock gate to the bank's clock pin, which it takes as a sink
with the insertion delay that the bank's timing view gives. The bank's own
flops and the top's flops are thus balanced. The clock gates of the log
macros are then moved to earlier taps, so that the macro clocks arrive 30 to
50 ps before the log unit's flops.

The insertion is reported for each level at the slow corner. The bank's
view gives 286 to 344 ps inside the bank, so the top's flops cannot come
much earlier than the bank pins plus that. On run r26 the tree reached the bank
pins at 249 to 261 ps and the top's flops at a mean of 542 ps, and on the
global routes the top's flops at a mean of 636 ps. The top as built on the
frozen RTL (r35, with OpenROAD standing in for the layout tool) has a deeper
tree: nine buffer levels to the clock gates, with the top's flops at a mean
of 942 ps (579 to 1,008 ps) at SS, and its clock gates clocked early enough
that their enables miss by up to 447 ps after the tree.

The 32 scan chains are stitched after the tree. Chain k runs from
``scan_in[k]`` through a segment of the top's flops, in clock-leaf order,
into segment k mod 4 of bank k div 4, and from that segment through an AND
gate with ``test_mode`` to ``scan_out[k]``. The top segments are cut so that
every chain, its bank segment included, is within one flop of the others
(1,876 or 1,877 flops on the frozen RTL, run r30, 1,585 or 1,586 on r28).

Bank floorplan
--------------

The bank is laid out once as its own level and placed eight times in the
top's two rows of banks. Its width is fixed by the top's columns at 86.4 um
of core, and its height follows from 67% utilization. The figures below
come from the floorplan script for the bank (``flow/bank/floorplan.py``) on
the frozen RTL (run r17), and the layout results are kept in the run records.

- Cells count at the size of their scan flops, 4,014 um2, and the three
  macros take 3,519 um2 (33.25 x 84, 8.36 x 42 and 8.93 x 42 um). The core is
  then (3,519 + 4,014) / 0.67 = 11,244 um2, which is 482 rows of 0.27 um over
  86.4 um, a core of 86.40 x 130.14 um at 67.0%.
- The die adds 0.43 um at the sides and 0.54 um at top and bottom, on the
  site and row grids, for 87.26 x 131.22 um. Two rows of banks take 262.4 um
  of the top's height.
- The outer edge of a bank is the one away from the spine. Unmirrored, a
  bank has the spine at its north edge, and the north row of banks is
  mirrored in y.

Macros
~~~~~~

The macros stand against the outer edge. The data macro is in the west
corner with its pins facing east (MY), and the check and tag macros are
stacked in the east corner, 0.96 um apart, with their pins facing west
(R0). Both pin edges face a channel of 44.1 um, where the read data, check
bits and tag meet at the decoder, and a band of 41.1 um runs above the
macros under the spine edge. Each macro stands on an M4 track with its pin
column on an M5 track. A soft blockage 3 um deep lies in front of each pin
edge, for the hold buffers of the macro inputs and the pin wiring, and the
rows keep a halo of 1.08 um beside and 0.54 um above and below a macro. The
macros sit flush with the core's corners, so no row beside a macro is
narrower than 14 um and every row gets its taps.

Pins
~~~~

The pins are found in the netlist and placed in the order of the spine, as
a walk from the west edge over the spine edge to the east edge: requests,
close and fill data first, then the other inputs, the other outputs, fill
requests, responses and pushed lines at the east end. Each pin lies on every
other track of its layer, and none lies in front of an M5 strap.

.. list-table::
   :header-rows: 1
   :widths: 16 48 16 20

   * - Edge
     - Ports
     - Layer
     - Pins (r16)
   * - North (spine)
     - the middle of the walk; ``clk``, ``rst_n``, ``test_mode`` and
       ``scan_en`` at the middle, ``scan_in[k]`` and ``scan_out[k]`` over
       the quarter of the bank that segment k covers
     - M5
     - 811
   * - West, from the spine corner down
     - the start of the walk (requests)
     - M4
     - 192
   * - East, from the spine corner down
     - the end of the walk (pushed lines)
     - M4
     - 191
   * - South (outer)
     - none
     -
     - 0

M5 is the only vertical signal layer that reaches the spine edge, and it
holds 811 pins there once the straps are left clear. The rest go on M4 on
the side edges within about 19 um of the spine, where the top reaches them
through the gaps between banks.

Routing and power
~~~~~~~~~~~~~~~~~

- The bank routes its signals on M2 to M5. M6 and M7 over the banks belong
  to the top. Global routing on M2 to M5 used under half of M3 and M4 and
  left no edge without free tracks (run r12), so the fallback to M6 is not
  taken.
- Cell rails run on M1 and M2. Straps run on M5 at a pitch of 5.4 um, and on
  M3 midway between them. The M5 straps are the bank's supply pins, where
  the top's M6 and M7 straps land, and they cross the macros' M4 supply
  rails. Nothing of the grid lies above M5.

Bank clocking
~~~~~~~~~~~~~

``clk`` enters at one pin in the middle of the spine edge. The top gates it
ahead of the pin, so the bank has no clock gate of its own above its tree,
only the gates of register groups and of each macro. The bank builds its
own tree, and each macro's clock gate is then moved to an earlier net of the
tree and sized, so that the macro clock arrives 30 to 50 ps before the mean
arrival at the bank's flops (review row R7). The aim is 40 ps, and the search
for a tap goes on until a macro is within 4 ps of it. Registers on port paths are
moved toward the mean arrival, to within 30 ps, since the port budgets
count from it.

The scan flops are stitched after the tree into four segments of lengths
within one flop, in clock-leaf order: flops on one leaf buffer follow each
other and leaves follow their place from west to east, so that a shift path
rarely changes its clock path. ``scan_en`` and ``test_mode`` are not
registered, and each gets a buffer tree by place.

Bank port budgets
~~~~~~~~~~~~~~~~~

The longest spine wire runs about 350 um at SS from a top register to a bank
pin. Buffered on M6 in three segments, it takes about 120 ps, and with the
register's clock-to-output of about 60 ps and the 27 ps of setup
uncertainty the top's side of an input path comes to about 210 ps
(estimate). We start with inputs that arrive by 60% of the period (545 ps)
and outputs valid by 35% (318 ps inside the bank, so 591 ps outside), which
leaves the top about 300 ps for its clock skew to the banks and for detours.
The bank's side is short, because every input goes to a flop near its pin
and every output comes from one. Both figures are revisited once the top is
routed. In shift mode every port has a fifth of the 10 ns period.

Timing budget
-------------

The core clock is timed at SS, 0.63 V, 100 C with 5% OCV, a setup
uncertainty of 27 ps and a hold uncertainty of 8 ps. A cycle holds about 12
to 16 gate levels at that corner, and a 64-bit adder takes about half of it.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 16 16 38

   * - Interface
     - External delay
     - Period
     - Left for the block
   * - West requests (``west*``)
     - 410 ps
     - 909 ps
     - 472 ps into the port register, and the same from the ready flop
   * - East responses (``rsp*``)
     - 360 ps
     - 909 ps
     - 522 ps
   * - Memory port (``mem_*``)
     - 480 ps
     - 909 ps
     - 402 ps
   * - AHB-Lite (``ahb_*``)
     - 1.2 ns
     - 2.5 ns
     - 1.27 ns

- Each input port goes into a flop in the strip at its edge, and each
  output comes from a flop there, through at most the reset gate for readies
  and valids. ``rsp*_ready``, ``mem_rd_ready`` and ``mem_wr_ready`` steer only
  the output register of their port and its skid entry. They do not reach a
  bank in the same cycle, because a bank can be more than 200 um away.
- Buses that cross the outline (request spine, response spine, fill data,
  pushed lines) leave a flop and end in a flop, with at most one gate level at
  each end.
- Clock-gate enables come from a flop through at most two gates. A gate sits
  above the leaf buffers, so its clock arrives early, and we budget the
  enable path at half a cycle.
- The bypass loop holds the operand multiplexer, the 64-bit add or compare,
  the opcode multiplexer and the result register, which is about half a cycle
  for the adder and four gate levels besides.
- The flush check loop compares the atomic's index with the in-flight flush
  read and reads the closed map bit (a 256-to-1 selection), then sets the copy
  on write decision, in one cycle.
- Macro inputs need 50 ps of hold at all corners in the macro model, 58 ps
  with the hold uncertainty. With the macro clocks 30 to 50 ps early, about 20
  ps of data delay remains to be added on the worst input. Issue and write
  back use about 400 of the 909 ps and pay for the earlier capture. The macro
  clock-to-output of 218 ps is the model's typical figure, used at every
  corner (estimate).
- The paths from ``rst_n`` and ``hresetn`` are held to a maximum delay of
  one period of their own clock (909 ps and 2.5 ns). They are not checked for
  hold or removal, because each reset asserts at any time and its reset
  synchronizer takes the release.
- Paths between ``clk`` and ``hclk`` end at a ``sync_bit`` or carry data held
  by a handshake. They are held to a maximum delay of one core period (909
  ps) in both directions, so the held data settles before the synchronized
  request is seen, and are not checked for hold. ``pl_fail`` is held to 909
  ps into its ``sync_bit`` and not checked for hold.
- Paths that cross the bank boundary are timed at each level against the
  bank's port budgets (section Bank port budgets), and flat across both
  levels by the project's flat timing check (section Hierarchy).

Host memory contract
--------------------

The engine relies on the host memory contract given in the interface
specification (section Host memory contract). Three of its rules carry the
design.

- A fill returns all writes accepted before the fill request was accepted.
  With the fill holds in the bank and the memory port, this orders a fill
  behind the write-back of the same line.
- From its power-loss instant until it accepts the discard, memory drops
  writes and barriers, takes and answers no fill, and acknowledges nothing
  new. The instant comes while ``pl_fail`` is high. An acknowledge given
  before that instant is durable, so the engine keeps taking acknowledges
  while it handles a power loss.
- Memory accepts a discard only after answering or cancelling all earlier
  fills and barriers. The engine sends nothing and ignores fill data until
  its discard is accepted, so no answer from before a reset or power loss can
  meet a reused fill id or epoch number.

Model-checked rules
-------------------

The epoch, durability, reset and replay rules above, and the bank pipeline
with its tables, stalls and bypasses, are checked by two Murphi models at the
smallest size at which requests collide. ``make model`` runs them. The
protocol models document gives their sizes, runs and traces, and what each
model leaves out. Beyond the rules of the plan and its review, the models
found four cases, and we took each into the design as follows.

- Memory losing power before ``pl_fail`` reaches the engine. Memory could
  answer a fill from its durable image without a write it had accepted, and
  an atomic then got a stale old value. From its own power-loss instant until
  it accepts the discard, memory must accept no fill request and answer none
  that it holds, and that instant must come before ``pl_fail`` falls at the
  engine. This is part of the host memory contract, and the engine needs no
  change for it.
- An epoch acknowledged while one of its responses is still held at an east
  port. Its log entries retired, a power loss then dropped the response, and
  the replay no longer held the atomic, so it was never answered. An epoch's
  barrier therefore waits until every atomic of that epoch has been answered.
  The log keeps an answered pointer, and the epoch controller asks for a
  barrier only once that pointer has passed the epoch's boundary. A replay
  read that finds an uncorrectable entry marks it answered, so that the
  pointer does not stop there. The RTL does this.
- Push buffer overflow. With the write channel stalled, a victim and a flush
  read filled the push buffer while another flush read was on its way to
  apply. A flush read therefore reserves its push buffer entry at issue, and an
  atomic that needs a push without room parks in the miss buffer and retries.
  The RTL does this. The pipeline model checks a stricter form, in which
  every read slot reserves an entry at issue.
- A stale map bit set in the cycle of the flush read. An atomic of the closed
  epoch set the map bit again in the cycle in which the flush read of its
  index issued. A later flush read then pushed a newer epoch's update as the
  closed epoch's. A flush read therefore pushes a line, and marks it clean,
  only if its tag is dirty in the flushed epoch. The RTL does this, and it also
  leaves the bit clear for an atomic of the closed epoch whose index is in the
  read stage of a flush read (section Epochs and durability).

The models also needed these smaller rules, which the RTL follows.

- The epoch controller takes an acknowledge only for the oldest closed epoch
  whose barrier has gone out, and no barrier goes out before the discard is
  accepted. An acknowledge that answers a barrier sent before a core reset is
  therefore ignored.
- The replay stamps every replayed atomic with the epoch that was open at the
  power loss and closes that epoch. A replay with no live entry closes
  nothing.
- A core reset while ``pl_fail`` is high goes on into the power-loss
  sequence.
- An atomic issued in the read slot after a miss finds the miss in the miss
  buffer and joins it. The victim is pushed, and its map bit cleared, at
  apply.

One rule of the models is not in the RTL. In the pipeline model a flush read
that finds no free push buffer entry loses its read slot. In the RTL a queued
atomic takes that slot instead.

Status of the figures
---------------------

- The sizes in sections Size, Modes and Floorplan come from the four-bank trial
  synthesis.
- The throughput figures come from the testbench's workload run.
- The layout is redone as the design changes, so its results (placed cells,
  timing, congestion, power and IR drop) are kept in the run records and the
  README, and not here.
- Figures marked as estimates rest on planning arithmetic or on the macro
  models, which are abstract and give one typical corner for all corners.
