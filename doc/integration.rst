Integration notes
=================

These notes give chip integration what it needs to place and connect
Windlass-AUE. The block is a hard macro of two levels: the top level
``windlass`` holds the log macros, its own logic and eight copies of the
hardened level ``bank``. Each figure names the run that gave it. The
hand-off views come from the top of r62 on the bank of r54, both laid out
by the layout tool on the RTL with the mends of commit b463681 (section What
was run).

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 449.442 x 316.440 um, 0.1422 mm2 (r62)
   * - Core
     - 445.338 x 312.120 um, 2.16 um inside the die edge
   * - Bank block
     - 87.264 x 131.220 um, eight copies in two rows of four, the north
       row mirrored (r54)
   * - Routing layers
     - signals on M2 to M7; M8 and M9 carry only VDD and VSS
   * - Pins
     - 1,558: 516 west, 884 east, 156 north, 2 south

The pins by edge and layer are given in the specification (section Pins of
the top floorplan). In short:

- West, on M4 and M6: ``west0_*`` and ``west1_*``.
- East, on M4 and M6: ``mem_fill_*`` level with the spine, ``mem_rd_*`` and
  ``rsp0_*`` below it, ``mem_wr_*``, ``mem_durable_*`` and ``rsp1_*`` above
  it.
- North, on M5 and M7: ``ahb_*``, ``pl_fail``, ``hclk``, ``hresetn``,
  ``test_mode``, ``scan_en``, and ``scan_in[k]`` and ``scan_out[k]`` over the
  column of bank k div 4.
- South, on M7: ``clk`` and ``rst_n`` near the middle.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Period
     - Insertion and skew
   * - ``clk``
     - 909 ps
     - Through both levels at SS a mean of 463 ps (a spread of 285 ps), at
       FF a mean of 276 ps (155 ps) (``make flat-clocks``, r62 with r54).
       Inside a bank the flops are at a mean of 297.1 ps at SS from the
       bank's clock pin (r54). The port registers of both levels lie within
       30 ps of their level's mean arrival at SS, but for the top's core
       reset synchronizer at 31.7 ps (r62).
   * - ``hclk``
     - 2.5 ns
     - Only in the top level, asynchronous to ``clk``.

The port budgets below are taken against the mean clock arrival of the
block's registers, so the clock feeding ``clk`` must be balanced to the
sources and sinks of the ports with that insertion added. In the shift mode
both clocks run at 100 MHz from their own pins and are timed together.

Port budgets
------------

These are the specification's budgets, as the sign-off configuration reads
them. Each is the external part of the period, on the block's port.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Input
     - Output
     - Clock
   * - ``west*``
     - 410 ps
     - 410 ps
     - ``clk``
   * - ``rsp*``
     - 360 ps
     - 360 ps
     - ``clk``
   * - ``mem_*``
     - 480 ps
     - 480 ps
     - ``clk``
   * - ``ahb_*``
     - 1.2 ns
     - 1.2 ns
     - ``hclk``
   * - ``scan_in*``, ``scan_out*`` (functional mode)
     - 182 ps
     - 182 ps
     - ``clk``
   * - every port in the shift mode
     - 2.0 ns
     - 2.0 ns
     - both clocks at 10 ns

Every port is driven by a BUFx2 and loaded with 4 fF in the budgets.

Resets and power loss
---------------------

- ``rst_n`` resets the core domain and must be held for at least 16 ``clk``
  cycles. ``hresetn`` resets the fabric domain and must be held for at least
  8 ``hclk`` cycles. Each asserts asynchronously and is released through a
  synchronizer. The interface specification (section Resets) gives what a
  reset of one domain alone does at the ports.
- After a core reset the engine sweeps every tag invalid (256 cycles) and
  sends a discard on the write channel before the west ports open.
- ``pl_fail`` is the card's power-loss warning, asynchronous, at least 2
  ``clk`` cycles high. The interface specification (section Power loss and replay)
  gives the sequence at the ports.

Host memory and control
-----------------------

The host memory contract that the block relies on (durability at the
acknowledge, reads that see accepted writes, discard of writes without a
barrier) is given in the interface specification, section Host memory
contract. The AHB-Lite register map and the BIST sequence are given in the
register map, sections Register map and Memory BIST. The BIST covers all 28
macros and ends with every word zero, so it is run only with every epoch
durable.

Power
-----

- Supplies VDD and VSS, 0.7 V nominal (0.63 V at SS). The block's supply
  pins are its M8 and M9 mesh. VDD and VSS bumps each lie on a 50 um grid
  over the block, offset by 25 um from each other, and each bump lands on a
  group of three straps of its net on M8 and on M9.
- Standard-cell power at TT and 25 C on r62 with the bank of r54
  (``make power``): 92.66 mW at full load, 43.56 mW (47.0%) at quarter load
  and 3.63 mW (3.9%) idle. The macros add 58.59 mW at full load at their
  Liberty energy.
- Static IR drop at 1.25 times the workload's power, with each bank copy's
  grid and cells laid into the top's solve (``make ir`` on r62 with r54):
  the top's drop along the banks' straps is 2.40% on VDD and 4.63% on
  VSS, against 1.2%, and the sum for a bank cell up to 3.05% and 5.84%,
  against 3%. The bank's own drop is 0.26%. Sign-off, which feeds each rail
  over its M9 pin shapes, reads 2.93% on VDD and 3.03% on VSS for the top.
  The drop at the block's pins is not yet within the budget
  (``signoff/pending``, row ``windlass:ir``). Trial grids (r63, r64) with
  more M8 and M9 straps and M6 straps over every bank pin took the VSS drop
  along the banks' straps to 2.15% and the sums under 3%, but are not yet
  in the flow.

Scan
----

32 chains, ``scan_in[31:0]`` to ``scan_out[31:0]``, enabled by ``scan_en``
with ``test_mode`` high. ``test_mode`` holds every clock gate open and
bypasses the reset synchronizers. Chain k passes through a segment of the
top's flops and then through segment k mod 4 of bank k div 4. On the
RTL the chains hold 1,876 or 1,877 flops each, 60,045 in all, and shift at
100 MHz (``make scan-shift`` on the final netlists of r62 and r54). ASAP7's scan flop has only an inverted output, so
data is inverted at every flop along a chain. Each chain starts and ends on
``clk`` flops, and where it passes through ``hclk`` flops it does so once,
behind a lockup latch at each change of clock.

What was run
------------

- The bank (r54) and the top (r62) were laid out by the layout tool with no
  router marker. The bank's whole sign-off run on r54 gives SIGNOFF PASS (27 checks).
- The top's whole sign-off run on r62 gives SIGNOFF FAIL on IR drop alone:
  28 checks pass, slack, electrical, clocks, routing, DRC, LVS, equivalence,
  the RTL comparison, gate simulation, coverage and mutants among them. The
  top is not signed off. The DRC deck ran on 288 of the die's 1,440 windows,
  and the RTL comparison rests in part on random cycles (README).
- On the final netlists of r62 and r54: every testbench run passes (13 runs, the BIST over all 28 macros), no macro is enabled in an idle cycle, no control output is unknown after reset, all 32 chains shift, and each level is proven equal to its RTL (make bench-netlist, idle-enables-netlist, xcheck-netlist, scan-shift, equiv).
- Flat timing over both levels (``make flat-timing``, r62 with r54) misses
  at the top's ports: func setup -98.1 ps at SS, from ``mem_fill_data`` and
  ``mem_fill_valid`` into the memory port's registers, and hold -29.6 ps at
  SS and -15.2 ps at FF, from its write registers to ``mem_wr_data``. The
  constraints take each port's budget from the mean arrival of all clock
  registers, which flat is 463 ps at SS against the top's own 348 ps.
- ``make views`` gathers the top's merged GDS, LEF and Liberty at SS, TT and
  FF with the bank's views, each level's netlist and SPEF and the mode
  constraints into ``build/handoff``.
- ``make signoff`` from a clean checkout was not run for these figures. In
  the checkout's build folder the bank was laid out by ``make final`` and
  the top by ``make final TOP_ON_BANK_VIEWS=1`` on the bank's views.
