Control and status registers
============================

The control port is an AHB-Lite slave on ``hclk``. Its registers live in the
fabric domain, and one request and acknowledge handshake runs between them
and the core without pause. Each round trip carries the configuration and
any pending commands to ``clk`` and brings back a snapshot of the core's
status. Only the two handshake bits and the core reset cross through
synchronizers. Everything else is held data, stable while it is sampled.

Transfers
---------

- Registers are 32 bits wide. A NONSEQ or SEQ transfer of a word
  (``ahb_size`` 2) at a word address is answered OKAY with no wait states.
- We answer with the two-cycle ERROR response (``ahb_readyout`` low, then
  high, with ``ahb_resp`` high in both cycles) for another size, an address
  with bits [1:0] not zero, an offset that the map does not list, and a
  CONTROL write while STATUS shows CORE_IN_RESET. Such a transfer changes
  nothing.
- A write to a read-only register is ignored and answered OKAY. Reserved bits
  read as zero.
- ``ahb_irq`` is a level, registered from IRQ_STATUS and IRQ_ENABLE.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5741_0108
     - [31:16] 0x5741, [15:8] version 1, [7:0] number of banks
   * - 0x004
     - CONTROL
     - WO
     - 0
     - Commands, see below. Reads as zero.
   * - 0x008
     - EPOCH_INTERVAL
     - RW
     - 100
     - [15:0] epoch close period in core cycles. A write whose bits [15:0]
       are 0 stores 1.
   * - 0x00C
     - STATUS
     - RO
     - 0
     - Core state and port state, see below
   * - 0x010
     - LOG_FREE
     - RO
     - 0
     - [9:0] free log entries (0 to 512)
   * - 0x014
     - ECC_ERRORS
     - W1C
     - 0
     - Four error counts, see below
   * - 0x018
     - BIST_FAIL
     - RO
     - 0
     - [27:0] one fail flag per macro, valid while BIST_DONE is set
   * - 0x01C
     - IRQ_STATUS
     - W1C
     - 0
     - [0] BIST done, [1] uncorrectable error
   * - 0x020
     - IRQ_ENABLE
     - RW
     - 0
     - [0] BIST done, [1] uncorrectable error

STATUS, LOG_FREE, BIST_FAIL and the error counts come from the last
snapshot. They read as zero after a fabric reset until the first snapshot
arrives, which STATUS_VALID shows.

CONTROL
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Name
     - Effect when written as 1
   * - 0
     - CLOSE_EPOCH
     - Close the open epoch now, if it holds an atomic.
   * - 1
     - BIST_START
     - Start the memory BIST. It is refused unless the engine is idle and
       every epoch is durable, and while a run is going.
   * - 2
     - ECC_ARM_BANK
     - Every bank stores the next line that it writes with an injected error.
   * - 3
     - ECC_ARM_LOG
     - The next log append is stored with an injected error.
   * - 4
     - ECC_DOUBLE_BIT
     - With bit 2 or 3: flip bits 0 and 1 instead of bit 0.
   * - 5
     - ECC_ON_CHECK
     - With bit 2: flip the bits in the check-bit macro instead of the data.

Bits 4 and 5 are taken only from a write that also sets bit 2 or 3.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bits
     - Name
     - Meaning
   * - [7:0]
     - OPEN_EPOCH
     - Epoch being stamped
   * - [15:8]
     - DURABLE_EPOCH
     - Last durable epoch, 255 after a core reset until the first
       acknowledge
   * - [18:16]
     - REPLAY_STATE
     - Phase of the reset and power-loss sequence, coded as in the unit
       interfaces (section replay_unit)
   * - 20
     - BIST_BUSY
     - A BIST run is going
   * - 21
     - BIST_DONE
     - The last run has finished. Cleared by the next accepted start.
   * - 22
     - BIST_PASS
     - The last run found no fault, valid with BIST_DONE
   * - 23
     - BIST_REFUSED
     - The last start was refused. Cleared by an accepted start.
   * - 24
     - CORE_IN_RESET
     - The core reset is asserted, as seen through its synchronizer
   * - 25
     - COMMAND_PENDING
     - A command has not yet been delivered, or its effect is not yet in
       the snapshot
   * - 26
     - STATUS_VALID
     - The snapshot fields hold a value taken since the last reset

Bits [7:0] to 23 read as zero while CORE_IN_RESET is set.

ECC_ERRORS
~~~~~~~~~~

An error event is a macro read whose decoding finds that kind of error in
any word: in the log a replay read, in a bank the read of a valid line by an
atomic (replayed, reissued from the miss buffer, or finding a victim to
evict) or by a flush. A read whose line is replaced by the write ahead of it
on the same index (the bypass) adds none. Each byte counts core cycles with
an error event and stays at 255 once it gets there. A write clears every
byte whose written value is not zero. The bank counts include every bank, so
errors in two banks in one cycle count once.

========= =========================================
Bits      Count
========= =========================================
[7:0]     Corrected single errors in the log
[15:8]    Uncorrectable errors in the log
[23:16]   Corrected single errors in the banks
[31:24]   Uncorrectable errors in the banks
========= =========================================

The core keeps its own wrapping counts, and we add the difference between
two snapshots. A core reset clears the core's counts but not these bytes.
Events between a fabric reset and the first snapshot after it are not
counted.

Interrupts
~~~~~~~~~~

IRQ_STATUS bit 0 is set when BIST_DONE rises in the snapshot, and bit 1 when
either uncorrectable count grows. The first snapshot after a fabric reset
sets no bit, even when it shows BIST_DONE. An event in the same cycle as a
write that clears its bit leaves the bit set.

Commands
--------

A write to CONTROL marks its commands pending. The next round trip takes them
to the core, which sees each as a pulse of one ``clk`` cycle (``close_cmd``,
``bist_start``, ``ecc_inject.arm_bank``, ``ecc_inject.arm_log``). Commands
written together arrive in the same cycle. A command written again before a
round trip has taken it is merged with it, so it is carried out once.

COMMAND_PENDING stays set until a snapshot taken after the pulse has come
back. A testbench should poll STATUS until COMMAND_PENDING is clear and then
read the outcome. For example, after a BIST start either BIST_BUSY or
BIST_REFUSED is then set. A BIST start that arrives while a run is going does
not disturb the run and sets BIST_REFUSED.

Crossing latency
----------------

One round trip passes each synchronizer twice. In simulation it takes 6 to 8
``hclk`` cycles (15 to 20 ns), and a synchronizer that resolves one cycle
late can stretch it to 10. The bounds below allow two or three round trips.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - From
     - Bound
     - Largest simulated
   * - EPOCH_INTERVAL write to the core's ``epoch_interval``
     - 20 ``hclk`` cycles
     - 20 ns
   * - CONTROL write to the command pulse
     - 20 ``hclk`` cycles
     - 16 ns
   * - A change in the core to STATUS
     - 20 ``hclk`` cycles
     - 25 ns
   * - CONTROL write to COMMAND_PENDING clear
     - 30 ``hclk`` cycles
     - 50 ns

Memory BIST
-----------

The BIST runs March C- on all 28 macros at once: up(w0), up(r0 w1), up(r1
w0), down(r0 w1), down(r1 w0), up(r0), one operation per ``clk`` cycle.

- The start pulse is taken only if the engine is idle and no run is going.
  BIST_BUSY then rises in the next ``clk`` cycle and stays set for 2,562
  cycles, which are 2,560 operations and two cycles for the last compare.
  BIST_DONE and BIST_PASS rise as BIST_BUSY falls.
- Because COMMAND_PENDING clears only after BIST_BUSY is in the snapshot, the
  run has already been going for up to three round trips by then. Its end
  should be measured from the CONTROL write.
- Each wrapper compares its read data in the cycle after the read and keeps a
  sticky fail flag, which the start clears. BIST_FAIL bit 3b is the data
  macro of bank b, 3b+1 its check-bit macro, 3b+2 its tag macro, and bit
  24+2w+h is log macro h (0 low half, 1 high half) of way w.
- A run leaves every word zero, so every tag reads invalid afterwards.
- The west ports close in the cycle before the start pulse reaches the
  core, whether it is taken or not, and stay closed while the BIST runs.

Resets
------

The interface specification (section Resets) gives the minimum length of
each reset. With those lengths a reset in any phase of a round trip leaves
the handshake clean, because:

- a core reset outlasts the fabric side seeing it and dropping its request,
  and that drop reaching the core, which takes at most four ``hclk`` and
  three ``clk`` periods (12.7 ns, against 16 ``clk`` cycles or 14.5 ns)
- a fabric reset outlasts the core side seeing the request fall and dropping
  its acknowledge, and the fabric side seeing that, which takes at most about
  14 ns (against 8 ``hclk`` cycles or 20 ns).

Both sides hold their transfer data in flops without reset, and a new
transfer loads them only when both handshake bits are low, so a reset on
one side never changes data that the other side may still be sampling.

Core reset alone
~~~~~~~~~~~~~~~~

- The fabric registers keep their values, and transfers go on with no wait
  states.
- CORE_IN_RESET is set two to three ``hclk`` cycles after the core reset
  asserts, and cleared as long after the synchronized core reset releases. While it is set a CONTROL
  write gets the ERROR response and is not carried out. Commands still
  pending are dropped. A command written in the cycles before the reset is
  seen may be lost.
- The round trip in flight is abandoned. The first one after the reset
  delivers the configuration again, within 20 ``hclk`` cycles of
  CORE_IN_RESET clearing, well before the tag sweep ends and the west ports
  open. Until then the core uses the reset value of EPOCH_INTERVAL, 100.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

- The registers return to their reset values, and the first round trip after
  the reset delivers that configuration (EPOCH_INTERVAL 100) to the core.
  Core traffic goes on.
- While the reset is asserted ``ahb_readyout`` is low, ``ahb_resp`` and
  ``ahb_irq`` are low, and no transfer is taken. The port leaves reset on the
  second ``hclk`` edge after ``hresetn`` rises. A transfer whose address
  phase starts as ``hresetn`` rises is held with wait states until then and
  is carried out.
- A command or configuration that was crossing when the reset asserted is
  delivered once or not at all.
