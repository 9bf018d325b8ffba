Integration notes
=================

These notes give chip integration what it needs to place and connect
Windlass-AUE. The block is a hard macro of two levels: the top level
``windlass`` holds the log macros, its own logic and eight copies of the
hardened level ``bank``. Each figure names the run that gave it. The hand-off
views come from r35, the only routed top on the frozen RTL, laid out by
OpenROAD standing in for the layout tool on the bank of r17. r35 is not
clean and not signed off (section What was run), so its views serve
integration's planning and not tape-out. Figures marked r28 come from the
last clean top, whose RTL predates the freeze.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 449.658 x 316.440 um, 0.1423 mm2 (r30 floorplan, frozen RTL)
   * - Core
     - 445.338 x 312.120 um, 2.16 um inside the die edge
   * - Bank block
     - 87.264 x 131.220 um, eight copies in two rows of four, the north
       row mirrored (r17)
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
     - Through both levels at SS a mean of 527 ps (437 to 601 ps), at FF a
       mean of 291 ps (235 to 332 ps) (``make flat-clocks``, r28). Inside a
       bank the flops are at a mean of 281.2 ps at SS and 151.7 ps at FF
       from the bank's clock pin (r17). The bank's port registers lie
       within 30 ps of the mean arrival (r17). The top's port registers of
       ``clk`` lie up to 144 ps from it at SS, 816 of 1,632 beyond
       sign-off's 45 ps (r35, open; r28: within 30 ps).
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
- Standard-cell power at TT and 25 C on r35 with the bank of r17
  (``make power``): 100.30 mW at full load, 52.44 mW (52.3%) at quarter load
  and 11.37 mW (11.3%) idle. The macros add 56.08 mW at full load at their
  Liberty energy. r35 carries 14,571 hold buffers and a deeper clock tree
  than r28, which gave 96.69, 47.17 and 6.23 mW.
- Static IR drop at 1.25 times the workload's power, with each bank copy's
  grid and cells laid into the top's solve (``make ir`` on r28 with its
  bank): the top's drop along the banks' M5 straps is 5.10% on VDD and 5.60%
  on VSS, against 1.2%, and the sum for a bank cell up to 6.53% and 7.16%,
  against 3%. The bank's own drop is 0.18%. The top's M7 straps over each
  bank cover only its west half (``signoff/pending``, row ``ir``), so the
  drop at the block's pins is not yet within the budget.

Scan
----

32 chains, ``scan_in[31:0]`` to ``scan_out[31:0]``, enabled by ``scan_en``
with ``test_mode`` high. ``test_mode`` holds every clock gate open and
bypasses the reset synchronizers. Chain k passes through a segment of the
top's flops and then through segment k mod 4 of bank k div 4. On the
frozen RTL the chains hold 1,876 or 1,877 flops each, 60,044 in all, and
shift at 100 MHz (``make scan-shift`` on the final netlists of r35 and
r17). ASAP7's scan flop has only an inverted output, so
data is inverted at every flop along a chain. Each chain starts and ends on
``clk`` flops, and where it passes through ``hclk`` flops it does so once,
behind a lockup latch at each change of clock.

What was run
------------

- The bank level on the frozen RTL went to GDS and its views (r17), and its
  whole sign-off run gives SIGNOFF PASS (``runs/signoff.csv``).
- The top on the frozen RTL stopped in global routing with the original
  layout tool (r30). That tool's program was then lost, and r35 routed the
  top with OpenROAD: 19,324 tracks of global overflow and 51,777 detailed
  routing violations remain, and its timing is -896.7 ps at SS in setup and
  -146.8 ps at FF in hold. Its whole sign-off run after the ECO rerun
  (commit eb127fc) gives SIGNOFF FAIL, on routing, DRC, LVS shorts, slack,
  clocks, slew and load, and IR drop, with 22 checks passed.
- On r35's final netlists with r17's, every testbench run passes (13 runs,
  the BIST over all 28 macros), no macro is enabled in an idle cycle, and
  all 32 chains shift. The power figures above are r35's.
- Flat timing over both levels on r35 with r17 (OpenSTA, commit 05a5d72)
  misses by -896.7 ps setup at SS and -146.9 ps hold at FF in func mode,
  and by -43.2 ps hold at FF in shift mode. The clock table still gives
  r28's flat figures. ``make flat-clocks`` on r35 gives clk a mean of 964 ps
  at SS (a spread of 523 ps) and 569 ps at FF (356 ps).
- ``make views`` gathers r35's merged GDS, LEF and Liberty at SS, TT and FF
  with r17's bank views, each level's netlist and SPEF and the mode
  constraints into ``build/handoff``. The bank's Liberty views were written
  again from r17's DEF and extraction with ``test_mode`` free, so that its
  scan outputs have arcs for the top's shift mode. Unlike the first ones,
  they have no pulse-width or period limit on ``clk`` and their output
  delays depend on the load alone. r17's LEF abstract is kept.
- ``make signoff`` from a clean checkout was not run: with OpenROAD standing
  in it cannot rebuild the bank of record.
