Own checks
==========

Windlass is signed off by the sign-off command. Four properties that the
command does not measure are held by checks of our own: the flow's last
netlist against the RTL, known control outputs after reset, no macro enable
in an idle cycle, and scan shift through all 32 chains. Each check is a make
target, prints one verdict line and fails when it cannot run, whether a tool,
file or report line is missing, a run crashes or times out, or a proof ends
without an answer. Everything they write goes to ``build/checks/``. The
commands of the synthesis tool, the simulator and the equivalence checker
stand in ``tools/checks.mk``, and the benches and scripts in ``tests/``.

Each check was seen to fail once on a bad input. The scripts that make those
inputs stand in ``tests/cases/`` and write into ``build/checks/``.

Equivalence
-----------

``make equiv`` proves the netlist of the last layout stage equal to the RTL.
The stage is the latest of placement, clock tree, routing and finish whose
DEF is newer than that of the stage before, and its netlist is written from
the DEF with OpenROAD (``tests/write_netlist.tcl``). In CI, ``ci-equiv`` runs
it after placement, where the flow stops there.

- Synthesis runs again with the flow's own script, and also writes its inner
  stages and hints to guide the proof. Its netlist must equal the flow's
  synthesized netlist byte for byte, and a note is printed when it does not.
  With and without inferred clock gates the two were equal.
- The reference is the RTL as read, with ``scan_out`` taken off. A copy of the
  layout netlist loses the same port.
- Both clocks are listed, so the check of glitches on clocks and resets is
  off. Scan is compared in functional mode, with ``scan_en`` and
  ``test_mode`` held at 0, because the scan swap also joins ``test_mode`` to
  the test enable of the inferred clock gates, which the RTL does not have.
- An X in the RTL may take any value, because the reference holds constant X
  (default arms).
- The proof has 1800 s. Only a proof passes. A difference fails, and so does
  a proof that ends without an answer.

Four-state reset check
----------------------

``make xcheck`` runs ``tests/xcheck_tb.sv`` on the RTL in the simulator's four
states. All flops and macro words start unknown, and both resets are held low
from the start for their minimum length (16 ``clk`` and 8 ``hclk`` cycles).
From the third edge of each clock after its reset rises, the bench checks in
every cycle that these outputs are known:

- ``west0_ready``, ``west1_ready``, ``rsp0_valid``, ``rsp1_valid``,
  ``mem_rd_valid``, ``mem_wr_valid`` and ``scan_out``, and ``mem_wr_cmd``
  while ``mem_wr_valid`` is high
- ``ahb_readyout``, ``ahb_resp`` and ``ahb_irq``, on ``hclk``

Over 3000 cycles the bench waits for the discard, sends 64 atomics on both
ports and one malformed request, answers fills after 20 cycles and barriers
after 30, holds each east port off in every third cycle, and makes six
control-port transfers, one of them to an address that is not mapped. A run
that does not reach a write command, a response, a barrier and an error
response fails, as the outputs would not all have been exercised.

``make xcheck-netlist`` runs the same bench on the last layout netlist with
the kit's cell models, without their timing. The kit ships RVT models only,
so ``tests/cell_models.sh`` writes a copy for each threshold.

Idle macro enables
------------------

``make idle-enables`` builds the testbench under a monitor,
``tests/macro_enables_tb.sv``, that reads the enable pin of all 16 macros,
after the BIST multiplexer. It runs the testbench's ``idle`` and ``workload``
runs, and each must also end with the testbench's own pass.

A cycle holds work when either reset is low, before the discard that follows
the core reset, during a control-port write, and while any west request,
response, fill, write or barrier is offered or outstanding at the ports. A
cycle is idle when no cycle from 32 before it to 64 after it holds work. The
look-ahead covers a close that the epoch timer fires while the ports are
quiet, whose flush reads come before its first write. The check fails on any
macro enable in an idle cycle, and the ``idle`` run must hold at least 2000
idle cycles.

The ``workload`` run gives the enable duty of each macro for the IR estimate,
over the testbench's measured window of 2000 cycles at full load. The four
log macros showed the same duty, so one row stands for them.

.. list-table:: Macro enable duty at full load (HEAD ``bb14890``)
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Macro
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
   * - data, 256x256
     - 64.6%
     - 68.1%
     - 65.1%
     - 60.4%
   * - check bits, 256x32
     - 64.6%
     - 68.1%
     - 65.1%
     - 60.4%
   * - tag, 256x34
     - 74.3%
     - 76.9%
     - 74.7%
     - 70.6%
   * - log, 256x128 (each of 4)
     - 50.6%
     -
     -
     -

Scan shift
----------

``make scan-shift`` builds the last layout netlist with the kit's cell models
and the project's macro models in Verilator, with unknowns drawn at random,
and shifts with ``test_mode`` and ``scan_en`` high and both clocks at 100 MHz
in phase. A random bit goes into each chain in every cycle, for two chain
lengths plus 288 cycles. A chain of length L must return, over the last 256
cycles, each bit L cycles after it went in, inverted when L is odd, since
every SDFH stage passes QN to the next. Exactly one L must fit. The lengths
must then be those of the netlist's scan flops in 32 chains that differ by
one flop at most, which also means that every scan flop lies on one chain.

Results
-------

The layout checks ran on the last stage of the four-bank layout, the clock
tree, built from the RTL of ``2e5578e`` with scan stitched and clock gates
inferred. The RTL checks ran on HEAD ``bb14890``. Run times include building
the models.

.. list-table::
   :header-rows: 1
   :widths: 18 12 30 40

   * - Check
     - Time
     - Last result
     - Seen to fail
   * - ``equiv``
     - 75 s
     - pass against the RTL of ``2e5578e``, fail against the RTL in
       ``rtl/`` after 13 min, which is newer than the layout
     - ``equiv_bad.sh``, the buffer of ``west0_ready`` made an inverter: not
       equivalent after 4 min 47 s
   * - ``xcheck``
     - 0.2 s
     - pass
     - ``xcheck_bad.sh``, interrupt status and enable without reset:
       ``ahb_irq`` unknown in all 1190 ``hclk`` cycles
   * - ``xcheck-netlist``
     - 5 s
     - fail, 14 bits of ``scan_out`` unknown after reset
     - the same bench as ``xcheck``
   * - ``idle-enables``
     - 1.2 s
     - pass, 2434 idle cycles
     - ``idle_enables_bad.sh``, the tag macros also read in every cycle
       without a write: all four enabled in all 2434 idle cycles
   * - ``scan-shift``
     - 19 s
     - pass, 25,674 flops in chains of 802 and 803
     - ``scan_shift_bad.sh``, the middle scan flop of the netlist (a miss
       buffer bit of bank 2) with its scan input tied low: chain 21 broken

``xcheck-netlist`` fails because 14 of the 32 chains end on a flop without
reset, so their ``scan_out`` bits stay unknown in functional mode, where the
RTL ties them low. All other outputs were known in every cycle. The fix
belongs to scan stitching, which can end each chain on a flop with reset or
gate ``scan_out`` with ``test_mode``.

Notes
-----

- A changed gate deep in the logic can leave the proof without an answer. On
  an eight-bank netlist in development, one AND gate made an OR gate ran into
  the 1800 s budget and failed with no answer. The port buffer gives a quick
  difference, so the case uses that.
- Both simulations of the netlist warn that ``scan_en_tree_0_0`` and
  ``test_mode_tree_0_0`` each name an instance and a net. Plain Verilator
  refuses such a netlist, and the simulator's Verilator front takes it.
- Idle cycles are judged at the ports, with the margins above. An enable more
  than 32 cycles after the last port activity or more than 64 before the next
  one fails the check. A close from the epoch timer whose first write comes
  later than that would also fail it, and the margin would then need a
  reason of its own.
- The placed netlist of the same layout also passed ``equiv`` (59 s). The
  routed and final netlists take the same targets once the flow reaches them.
- ``make equiv`` proves the layout against the RTL in ``rtl/``. While the
  layout is older than the RTL it fails, as it did here, and
  ``EQUIV_RTL`` names the files that the layout was built from.
