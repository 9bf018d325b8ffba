Own checks
==========

Windlass is built on two levels: the bank is laid out once as the level
``bank`` and placed eight times as ``gen_bank[0..7].u_bank`` in the top level
``windlass``. The sign-off command times and judges each level alone, the top
with the bank's Liberty view. The targets that it does not measure in the form
the statement of work gives them are held by checks of our own, which read
both levels together:

- equivalence of each level's layout netlist with its RTL
- known control outputs after reset, on the RTL and on the flat netlist
- every testbench run on the flat netlist, the BIST over all 28 macros
- no macro enable in an idle cycle, over all 28 macros, on the RTL and on
  the flat netlist
- scan shift through all 32 chains of the flat netlist
- flat timing of both levels, and clock arrival through both levels
- utilization and SLVT share over both levels
- standard-cell power at idle and quarter load against full load, on the
  flat netlist
- static IR drop of each level and their sum at 1.25 times full load

Each check is a make target, prints one verdict line and fails when it cannot
run, whether a tool, file, copy of the bank or report line is missing, a run
crashes or times out, or a proof ends without an answer. Everything they write
goes to ``build/checks/``. The commands of the synthesis tool, the
place-and-route tool, the simulator and the equivalence checker stand in
``tools/checks.mk``, and the benches and scripts in ``tests/``.

The flat design is the top's final netlist with the bank's final netlist
beside it, and each copy of the bank takes the bank's parasitics under its
own path. The top must be laid out on the views of that same bank layout.
``TOP_LEVEL_BUILD`` and ``BANK_LEVEL_BUILD`` name the two layout folders
(``build/windlass`` and ``build/bank`` by default).

Each check was seen to fail once on a bad input. The scripts that make those
inputs stand in ``tests/cases/`` and write into ``build/checks/``.

Equivalence
-----------

Each level is proved on its own. ``make equiv-bank`` proves the bank's layout
netlist against the bank's RTL, ``make equiv-windlass`` proves the top's
against the whole RTL with every bank copy a black box, and ``make equiv``
runs the bank and then the top. The layout netlist of a level is written with
OpenROAD (``tests/write_netlist.tcl``) from the DEF of its last stage, the
latest of placement, clock tree, routing and finish whose DEF is newer than
that of the stage before. The top's DEF is read with the bank's abstract.

- Synthesis runs again with the flow's own script, the bank a black box at
  the top, and also writes its inner stages and hints to guide the proof. Its
  netlist must equal the level's synthesized netlist byte for byte, and a note
  is printed when it does not.
- The reference is the RTL as read, with ``scan_out`` taken off. A copy of the
  layout netlist loses the same port.
- A black box is compared at its pins, so the scan inputs of the bank copies
  in the top's netlist copy are tied low as the RTL ties them
  (``tests/box_scan_inputs.py``). The chains through the banks are judged by
  the scan shift.
- Every clock is listed, so the check of glitches on clocks and resets is off
  at the top. Scan is compared in functional mode, with ``scan_en`` and
  ``test_mode`` held at 0, because the scan swap also joins ``test_mode`` to
  the test enable of the inferred clock gates, which the RTL does not have.
- An X in the RTL may take any value, because the reference holds constant X
  (default arms).
- Each proof has 1800 s on four threads. Only a proof passes. A difference
  fails, and so does a proof that ends without an answer or a netlist that
  the checker refuses.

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

Over 3600 cycles the bench first writes ``EPOCH_INTERVAL`` as 65535 and,
once the discard is accepted, sends 240 fetch-adds at a third of full rate on
both ports over 512 bytes, so that every bank holds dirty lines in the open
epoch. A fabric reset of 20 ``hclk`` cycles in the middle of that traffic
brings the interval back to 100, and the epoch then closes for the first time
in the run, with those lines in its closed map and the banks awake. The first
close is the one that meets flush state left from power-up, and a netlist can
show unknown values there that the RTL's if statements hide. The bench then
sends 64 atomics on both ports and one malformed request, answers fills after
20 cycles and barriers after 30, holds each east port off in every third
cycle, and makes six control-port transfers, one of them to an address that
is not mapped. A run fails when an epoch closes before the fabric reset or
none closes within 600 cycles of it, and when it does not reach a write
command, a response, a barrier and an error response, as the outputs would
not all have been exercised.

``make xcheck-netlist`` runs the same bench on the flat layout netlist, the
top's with the bank's, with the kit's cell models and without their timing.
The kit ships RVT models only, so ``tests/cell_models.sh`` writes a copy for
each threshold.

Idle macro enables
------------------

``make idle-enables`` builds the testbench under a monitor,
``tests/macro_enables_tb.sv``, that reads the enable pin of all 28 macros,
after the BIST multiplexer: the data, check and tag macros of eight banks and
the four log macros. It runs the testbench's ``idle`` and ``workload`` runs,
and each must also end with the testbench's own pass.

A cycle holds work when either reset is low, before the discard that follows
the core reset, during a control-port write, and while any west request,
response, fill, write or barrier is offered or outstanding at the ports. A
cycle is idle when no cycle from 32 before it to 64 after it holds work. The
look-ahead covers a close that the epoch timer fires while the ports are
quiet, whose flush reads come before its first write. The check fails on any
macro enable in an idle cycle, and the ``idle`` run must hold at least 2000
idle cycles.

The ``workload`` run gives the enable duty of each macro for the IR estimate,
over the testbench's measured window of 2000 cycles at full load. The check
bits macro of a bank is enabled with its data macro, so one row stands for
both.

.. list-table:: Macro enable duty at full load, RTL of ``d83d72c``
   :header-rows: 1
   :widths: 16 28 28

   * - Bank
     - data and check bits, 256x256 and 256x32
     - tag, 256x34
   * - 0
     - 55.65%
     - 60.30%
   * - 1
     - 49.35%
     - 53.80%
   * - 2
     - 57.50%
     - 62.05%
   * - 3
     - 53.10%
     - 57.55%
   * - 4
     - 55.65%
     - 60.10%
   * - 5
     - 54.45%
     - 59.25%
   * - 6
     - 55.35%
     - 60.25%
   * - 7
     - 55.45%
     - 60.15%

The four log macros (256x128) are enabled in 90.45% of the window on way 0
and 90.40% on way 1.

``make idle-enables-netlist`` runs the same monitor and both runs on the flat
layout netlist with the kit's cell models, built like the testbench on the
netlist (below), and fails on the same terms. In a layout netlist each macro
is named by its path within its level as one escaped name
(``\gen_bank[3].u_bank`` and, inside it, ``\u_data.u_macro``), so the monitor
lists the 28 pins by name when ``NETLIST`` is defined. A pin that is not
found stops the build, and the check fails.

Testbench on the flat netlist
-----------------------------

``make bench-netlist`` builds ``tb/windlass_tb.sv`` on the flat layout
netlist, the kit's cell models and the macro models of ``tb/models``, in
place of the RTL and the bench's own cells. It runs every line of
``tb/runs.txt`` and one more BIST run, four at a time. A run passes when it
exits normally with the bench's own ``BENCH PASS`` as its last line and no
error in its log, as in ``make bench``. The check fails on any other run, on
a run that times out after 30 minutes or ends without a verdict, and when the
netlist does not build.

The runs are two-state, with every flop and macro word drawn at random at the
start (the same seed for every run), as in the power check. We chose two
states because the bench compares with ``!=``, so that an unknown value in
four states would pass a compare that a wrong value fails. Unknown outputs
after reset are left to the four-state check. The netlist runs without
delays, so timing is left to the flat timing check, and scan to the scan
shift.

The bench's ``bist`` run expects no fail flag, which a BIST that skips a
macro would also give. The extra run is ``bist`` with a stuck bit in every
macro type, at bank index 250, which its traffic does not reach, and at log
word 5, which only a replay reads. It must read ``BIST_FAIL`` as
``0fffffff``, one flag for each of the 28 macros. The ``ecc`` run of the list
also expects the 24 bank flags. The bench never looks inside the engine, so
every run checks the same on the netlist as on the RTL.

Scan shift
----------

``make scan-shift`` builds the flat layout netlist with the kit's cell models
and the project's macro models in Verilator, with unknowns drawn at random,
and shifts with ``test_mode`` and ``scan_en`` high and both clocks at 100 MHz
in phase. A random bit goes into each chain in every cycle, for two chain
lengths plus 288 cycles. A chain of length L must return, over the last 256
cycles, each bit L cycles after it went in, inverted when L is odd, since
every SDFH stage passes QN to the next. Exactly one L must fit. The lengths
must then be those of the scan flops in 32 chains that differ by one flop at
most, which also means that every scan flop lies on one chain. The scan flops
are those of the top's netlist and those of the bank's once for each copy.

Flat timing
-----------

``make flat-timing`` times both levels as one design in the place-and-route
tool, or in OpenSTA where OpenROAD stands in for it (``tests/flat_timing.tcl``).
The top's and the bank's final netlists are linked from Liberty alone, so
that each bank copy is timed through its own cells and not through the bank's
view. The top's SPEF is read first, then the bank's SPEF once for each copy
under the copy's path (``read_spef -path``). Each session has one mode and one
corner, func or shift at SS or FF, with the top's constraints (their 5%
derates are the OCV) and propagated clocks, and the port budgets count from
the mean clock arrival of every register of both levels. The flow extracts
each level once, so the same SPEF serves both corners, as in the flow's own
reports. Two sessions run side by side on two threads each.

A net that passes a bank pin lies in both files. The top's SPEF holds its
wires up to the copy's pin, named as a pin of the top's net (``busy`` of copy
0 on ``_11484_``), and the bank's SPEF holds the rest under the port's name,
from the output buffer (``output1690``) to the port. The reader adds each
copy's part to the network of the top's net, joined at the pin, so the top's
file must come first. OpenROAD's hierarchical link (``link_design -hier``)
does not do this. It keeps each copy's part apart from the top's net, so the
bank's port buffers have no parasitics and the top's drivers into a bank miss
their loads inside it. On r35 that left 19,145 drivers and loads without
parasitics, and no valid figure. OpenSTA's own link joins both parts.

The check fails on any negative setup or hold slack, and prints WNS, TNS and
the worst hold for each mode and corner, the worst path of each, and the
failing endpoints. It also fails unless exactly eight copies of the bank are
found, on any driver with a load that no SPEF gives parasitics, on any driver
whose parasitics miss one of its loads, and on any line of the reader's
annotation report that names no pin. A driver's loads are found through the
hierarchy, since inside a copy a port's net holds only its driver. Outputs
that the flow left unconnected have no wires and are not counted.

``make flat-clocks`` reads the same sessions at func and gives, for each
clock and corner, the earliest early and latest late arrival at the register
clock pins of the top, of all banks and of each bank copy, their mean, and
the skew on timed paths. It fails on a register that no clock reaches, or a
clock that reaches some copies of the bank and not others. No limit is set on
the figures. With ``FLAT_TOP=bank`` both checks time the bank alone with the
bank's own constraints.

Utilization and SLVT share
--------------------------

``make utilization`` counts the standard cells of both levels and all 28
macros over the top's core, each bank copy as the bank's cells and macros and
not as a block. Fill and decap cells are left out, and tap cells are counted.
The start is the floorplan of each level, after the scan swap, and must lie
within 2 points of 62%. The final figure is printed when both final layouts
are newer than their floorplans. The bank alone is laid at 67%.

``make slvt-share`` counts the logic cells of both final layouts by
threshold, the bank's once for each copy, and fails when SLVT cells are more
than 28% of them.

Floorplan and scan targets
--------------------------

``flow/check_targets.py`` holds one level's layout to the floorplan and scan
targets of that level's plan. It reads the level's floorplan, placed and final
DEF, the kit's LEF views and the flow's settings (``flow/config.mk`` and then
the level's own ``config.mk``, the last value taken). The level is the design
named in the DEF. At the top it also takes the bank's abstract and the bank
level's floorplan and final DEF. The bank's floorplan gives the bank cells for
utilization over both levels, and its final layout gives the length of every
bank segment in the top's chains. The check prints one line for each target
and fails when a target is missed or an input cannot be read, such as a DEF
line it does not parse or a final DEF without wires. ``make ci-targets`` runs
it on the bank and then on the top, and fails if either fails.

.. list-table:: Targets
   :header-rows: 1
   :widths: 16 42 42

   * - Group
     - Bank
     - Top
   * - Utilization
     - 67% of the core at the floorplan, within 2 points
     - 62% over both levels at the floorplan, within 2 points, each bank copy
       counted as the bank's cells and macros
   * - Macros
     - three SRAMs, fixed, stacked on the south (outer) edge at most 0.96 um
       apart, each column in a corner of the core
     - eight bank copies and four log macros, fixed; ``gen_bank[0..3]``
       against the north edge in MX, ``gen_bank[4..7]`` against the south
       edge in R0, bank k + 4 under bank k; the log macros west of every bank,
       a pair against each edge
   * - Keep-outs
     - every SRAM pin edge faces free core, rows keep the halo of
       ``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y``, and a soft blockage 3 um
       deep covers the pin edge
     - the same for the log macros; no row inside a bank copy, every bank pin
       on the copy's half toward the spine, and a soft blockage 1.08 um deep
       along each spine edge
   * - Pins
     - spine (north) edge on M5, side edges on M4 above the macros, none on
       the south edge; ``clk``, ``rst_n``, ``test_mode`` and ``scan_en``
       within 5.4 um of the middle, the scan pins of segment k over quarter k
     - edges by interface and layers by edge as in the specification's pin
       table, scan pins on M7 over the column of bank k div 4, ``clk`` and
       ``rst_n`` between the columns of banks 5 and 6
   * - Scan
     - four segments traced from ``scan_in[k]`` to ``scan_out[k]``, within one
       flop, every scan flop on a segment, no lockup latch
     - 32 chains traced, chain k through segment k mod 4 of bank k div 4,
       within one flop over both levels, every top scan flop on a chain, two
       lockup latches a chain at most
   * - Layers
     - ``MAX_ROUTING_LAYER`` M5, no signal wire and no grid above M5
     - ``MAX_ROUTING_LAYER`` M7, no signal wire on M8 or M9, which carry VDD
       and VSS only
   * - Threshold
     - SLVT at most 28% of the logic cells
     - the same

A chain is traced on the final DEF from ``scan_in`` through buffers and
inverters to the SI pin of the next scan flop, or the D pin of a lockup
latch, and on from its output. It ends at ``scan_out`` through the
``scan_out_gate`` of its index. A net that reaches more or fewer than one
next stop breaks the chain. At the top a chain that reaches a bank copy's
``scan_in[s]`` takes the flops of the bank's segment s and goes on from the
copy's ``scan_out[s]``. Note that the chains are stitched after the clock
tree, so the placed DEF holds none.

``tests/cases/check_targets/bad_cases.py`` makes at least one bad input for
every target from copies of ``build/bank`` and ``build/windlass``, 19 for the
bank and 27 for the top, among them ``unreadable.def`` and ``wrong_side.def``
in the same folder. It needs ``FLOW_HOME`` for the kit's LEF views, and it
passes when every case fails its own target with a figure other than that of
the real layout. Every case failed so on the layouts in ``build/`` as they
stood (below), and the top's cases also on r28 with the bank layout of its
own abstract. The top's 27 cases take about 3.5 minutes on four threads.

On the layouts in ``build/`` as they stood, the newest bank meets all 19
targets. It starts at 67.4% of a core of 86.40 x 130.14 um, and its segments
hold 1,560 and 1,561 flops. The top misses two of 24. Its new floorplan, on
the newest bank, starts at 52.7% over both levels, as the utilization check
also reports. Its final layout was still that of r28, whose chains were cut
for the earlier bank, and with the newest bank's segments they come to 1,848
to 1,850 flops. With the bank layout of its own abstract, r28 misses only
utilization, and its chains hold 1,585 and 1,586 flops. After the clock tree
the new top's chains hold 1,876 and 1,877 flops on the newest bank.

Results
-------

On the frozen RTL (``d8b6e0d``) the top has no routed layout yet (run r30
stopped in global routing). The checks that read a layout netlist ran on the
top's clock-tree layout of r30, whose chains are stitched, with the bank of
r17:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result on the frozen RTL
   * - ``equiv``
     - pass: the bank's final netlist of r17 and the top's clock-tree netlist
       of r30 (banks as boxes) each proved equal to their RTL
   * - ``xcheck-netlist``
     - pass: no control output unknown after reset on the flat netlist
   * - ``scan-shift``
     - pass: 32 chains shift 60,044 flops, 1,876 to 1,877 a chain
   * - ``xcheck``, ``idle-enables``
     - pass on the RTL
   * - targets (``ci-targets``)
     - bank: all targets met; top: utilization over both levels 52.7%
       against 62% and no routed wires, both open as listed in
       ``signoff/pending``, every other target met

The testbench and idle checks on the flat netlist came later and ran on the
top's clock-tree layout of r34, laid out by OpenROAD on the views of r17,
with the bank of r17. The times are wall times, with the bench's runs four at
a time, and include building the model (25 to 35 s).

Both ran again on the final netlists of r35 (top) and r17 (bank) and
passed: 13 runs in 142 s, the idle run with no macro enabled in 2,439 idle
cycles, in 72 s.

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 34

   * - Check
     - Time
     - Result on the frozen RTL
     - Seen to fail
   * - ``bench-netlist``
     - 3 min
     - pass, 13 runs, the longest ``powerloss`` (55,469 cycles in 1.5 min).
       ``BIST_FAIL`` reads 00000000 in ``bist``, 00ffffff in ``ecc`` and
       0fffffff in the extra run
     - ``bench_netlist_bad.sh``, write data bit 0 of the bank's data macro
       and of one log macro tied low: all 13 runs fail, ``bist`` on
       ``BIST_FAIL`` 04249249, the others on error counts or wrong values
   * - ``idle-enables-netlist``
     - 1.5 min
     - pass, 2439 idle cycles, 28 macros, the window's duty as on the RTL
     - ``idle_enables_netlist_bad.sh``, the enable of log way 0, half 1 tied
       high: that macro alone enabled in all 2439 idle cycles

Flat timing, clock arrival, power and IR drop need the top's final layout
and were not run on the frozen RTL. The figures below are from the last
routed pair.

The layout checks below ran on the newest top, run r28 of the top level (final at
02:54), laid out on the views of the bank layout in ``build/bank/wip``, with
that bank layout as the bank level. Both levels were built from the RTL of
``d83d72c``, and the proofs and the duty for IR used a copy of it. The RTL
checks ran on the working tree. The bank alone was also checked with
``FLAT_TOP=bank``. The run times and the bad cases were taken on r27, and
the times include building the models.

.. list-table::
   :header-rows: 1
   :widths: 16 9 35 40

   * - Check
     - Time
     - Last result
     - Seen to fail
   * - ``equiv-bank``
     - 13 s
     - pass
     - ``equiv_bad.sh EQUIV_LEVEL=bank``, the buffer of ``bist_fail`` made an
       inverter: not equivalent after 33 s
   * - ``equiv-windlass``
     - 41 s
     - pass, with the eight bank copies as black boxes
     - ``equiv_bad.sh``, the buffer of ``west0_ready`` made an inverter:
       not equivalent, 18 s in all
   * - ``xcheck``
     - 0.2 s
     - pass
     - ``xcheck_bad.sh``, interrupt status and enable without reset:
       ``ahb_irq`` unknown in all 1190 ``hclk`` cycles
   * - ``xcheck-netlist``
     - 9 s
     - fail: ``west0_ready`` and ``west1_ready`` unknown from cycle 284 on,
       in 2719 cycles each
     - the same bench as ``xcheck``
   * - ``idle-enables``
     - 2 s
     - pass, 2438 idle cycles, 28 macros
     - ``idle_enables_bad.sh``, the tag macros also read in every cycle
       without a write: all eight tag macros enabled in all 2438 idle cycles
   * - ``scan-shift``
     - 14 s
     - pass, 50,740 flops in chains of 1585 and 1586
     - ``scan_shift_bad.sh``, the middle scan flop of the top's netlist with
       its scan input tied low: chain 25 broken, 49,154 of 50,740 flops found
   * - ``flat-timing``
     - 28 s
     - fail, func at SS: setup -2.0 ps (TNS -3.5 ps) on two outputs of the
       memory port. Worst hold 10.0 ps (FF)
     - ``flat_timing_bad.sh``, the core clock at 600 ps: setup -310.3 ps
       at SS and -165.4 ps at FF
   * - ``flat-clocks``
     - 28 s
     - pass, ``clk`` at SS 437 to 601 ps (mean 527), at FF 235 to 332 ps
       (mean 291)
     - ``flat_timing_bad.sh``, the first leaf buffer of the core clock tied
       low: 25,687 register clock pins unclocked, and ``clk`` in 4 of 8 copies
   * - ``utilization``
     - 2 s
     - fail, 52.2% at the floorplan, 57.0% final
     - ``levels_bad.sh``, one bank copy taken out of the top's floorplan:
       7 copies, not 8
   * - ``slvt-share``
     - 2 s
     - pass, 12.0% SLVT over both levels
     - ``levels_bad.sh``, the bank made all SLVT: 68.9% SLVT
   * - ``power``
     - 10 min
     - fail, quarter load 48.8% and idle 6.4% of 96.69 mW
     - ``power_bad.sh``, the dump matched under the testbench instead of the
       engine: 1,017,275 pins without activity from the dump
   * - ``ir``
     - 7 min
     - fail, the top's drop along the bank straps 5.10% on VDD and 5.60% on
       VSS, sum 6.53% and 7.16% at 1.25 times (below)
     - ``ir_bad.sh``, bumps 150 um apart: VDD 10.09% and VSS 8.61% at the
       top, its own cells 6.24% and 5.23%. Bank copy 2 drawn at its own
       supply pins: one copy drawn at a single node on each rail

Flat timing in ps, at 5% OCV with propagated clocks:

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func
     - SS
     - -2.0
     - -3.5
     - 31.9
   * - func
     - FF
     - 174.7
     - 0.0
     - 10.0
   * - shift
     - SS
     - 714.2
     - 0.0
     - 31.9
   * - shift
     - FF
     - 810.0
     - 0.0
     - 10.0

The failing paths run from ``u_core_reset.held`` to ``mem_wr_valid`` and
``mem_rd_valid``, the outputs that the core reset forces low. The flow's own
timing of the top alone gave +1.0 ps at SS. Flat, the port budget counts from
the register nearest the mean arrival over all 50,546 registers, 41,544 of
them in the banks, and that reference sees the clock at 485.4 ps, while the
launching flop sees it at 568.2 ps. On r27 the flat misses were instead on
two inputs of the fill data (-1.3 ps). The worst hold lies inside bank 0 at
FF, from ``u_rsp.response_q[1][51]`` to ``u_flush.map[0][65]``.

Clock arrival at register clock pins, func mode (ps):

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 12 12 12 12

   * - Clock
     - Corner
     - Registers
     - Earliest
     - Latest
     - Mean
     - Spread
   * - ``clk``
     - SS
     - top, 9002
     - 461.2
     - 601.4
     - 537.7
     - 140.3
   * - ``clk``
     - SS
     - banks, 41,544
     - 436.7
     - 586.5
     - 524.4
     - 149.8
   * - ``clk``
     - FF
     - top, 9002
     - 253.5
     - 331.6
     - 294.7
     - 78.1
   * - ``clk``
     - FF
     - banks, 41,544
     - 235.4
     - 328.1
     - 290.3
     - 92.7
   * - ``hclk``
     - SS
     - top, 237
     - 217.9
     - 263.8
     - 241.9
     - 46.0
   * - ``hclk``
     - FF
     - top, 237
     - 118.0
     - 147.0
     - 132.5
     - 28.9

The bank copies' means lie between 517.5 and 532.9 ps at SS.

Alone, with its own constraints, the bank's layout has setup +8.7 ps at SS and
hold +7.0 ps at FF, and ``clk`` reaches its registers from 210 to 311 ps at
SS (mean 274 ps).

Over both levels the top's floorplan holds 6461 um2 of its own cells, 27,561
um2 of bank cells and 33,771 um2 of macros in a core of 447.0 x 290.5 um, that
is 52.2% against the 62% of the floorplan target, and 57.0% in the final
layouts. The bank alone starts at 67.4% and ends at 71.9%. SLVT is 16.3% of
the top's logic cells and 10.6% of the bank's. The newest bank layout in
``build/bank``, on which no top is laid out yet, starts at 67.3%, ends at
72.6% and has 6.1% SLVT.

.. list-table:: Power at TT, 25 C (mW), flat r28
   :header-rows: 1
   :widths: 14 13 13 12 14 12 11 11

   * - Run
     - Internal
     - Switching
     - Leakage
     - Standard cells
     - Macros
     - Share
     - Limit
   * - ``workload``
     - 48.12
     - 48.15
     - 0.424
     - 96.69
     - 56.67
     - 100%
     -
   * - ``quarter``
     - 23.57
     - 23.12
     - 0.484
     - 47.17
     - 20.33
     - 48.8%
     - 40%
   * - ``idle``
     - 2.66
     - 3.00
     - 0.563
     - 6.23
     - 3.61
     - 6.4%
     - 15%

Idle power now meets its target, and quarter load misses by 8.8 points. On
r27 the figures were 6.6% and 49.0% of 97.02 mW, and on the single level of
r11 22.8% and 71.1% of 44.85 mW.

With OpenROAD standing in, ``make ir`` ran on r28 with its bank, on the
instance powers of ``make power`` in the same tool (90.15 mW of standard cells
at full load, against 96.69 mW above) and the macro duty of the frozen RTL.
The standard cells drew 112.68 mW and the macros 38.15 mW at 1.25 times,
13.33 to 14.09 mW for each bank copy, and the check took 7 minutes.

.. list-table:: Static IR drop of r28 with its bank, each copy laid into the top's solve
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - VDD
     - VSS
     - Limit
   * - top, own cells
     - 1.31%
     - 1.28%
     -
   * - top, along the bank straps
     - 5.10%, bank 7
     - 5.60%, bank 5
     - 1.2%
   * - bank
     - 0.18%
     - 0.18%
     - 1.2%
   * - sum, at 1.25 times
     - 6.53% (45.7 mV)
     - 7.16% (50.1 mV)
     - 3%
   * - joint, at 1.25 times
     - 6.47%
     - 7.10%
     - 3%

The level figures are at the workload's power. Along each copy's straps the
top's drop rises from under 1% at the copy's west edge to about 5% at its
east edge. Two of the top's M7 straps of each rail cross a copy, both over its
west half (for VDD 1.9 and 45.1 um from its west edge), and the east 42 um of
the copy is fed along its six M6 straps alone, which end 5.3 um short of the
copy's east edge. The point loads of the first two-level top gave 8.2 to
10.9% at one node, and the spread copies still leave the top's share over its
limit, so the IR check stays failed on the top's grid over the banks. Run as
it stood with OpenROAD, the check still found every copy at one node, and
gave the top's own cells up to 183% because every cell also drew its default
activity. The maps ``doc/ir_vdd.png`` and ``doc/ir_vss.png`` are this run's, drawn
by ``tests/ir_drop.py`` over the whole die with both levels: each bank's
east part over 3% on both rails.

On r35 the check first stopped on its own guard: the solver took 163.00 mW,
not the 163.52 mW given. Every powered instance was on the grid, and the
current sinks of the solver's network add up to the given 163.52 mW. The
solver sums the total that it prints in single precision, which leaves out
cells under half a float step of the sum, and prints three digits. The guard
now counts the powers that the session set, requires each powered instance
in the voltage file of each net, and holds the printed total to 0.1% beyond
its print step. It fails on one cell's line dropped from the list and on one
cell's VDD pin left untied. On r35 after the ECO rerun (``top_r35e``) with
r17's bank, at the same power:

.. list-table:: Static IR drop of r35 with its bank
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - VDD
     - VSS
     - Limit
   * - top, own cells
     - 2.04%
     - 2.07%
     -
   * - top, along the bank straps
     - 4.46%, bank 7
     - 4.86%, bank 1
     - 1.2%
   * - bank
     - 0.16%
     - 0.17%
     - 1.2%
   * - sum, at 1.25 times
     - 5.74% (40.2 mV)
     - 6.25% (43.7 mV)
     - 3%
   * - joint, at 1.25 times
     - 5.70%
     - 6.22%
     - 3%

r35 has r28's grid. The fix (the core's M7 pitch over the banks too, in
``flow/windlass/pdn.tcl``) is laid out first in r39.

Flat timing ran on r35 after its ECO rerun (the top's final at 19:22) with
the bank of r17, in OpenSTA, with the check of ``c1776c8``. In all four
sessions every driver with a load has parasitics that reach its loads, and
the reader refused no SPEF line. The sessions took 3.5 to 5.5 minutes each,
11 minutes in all. The top misses timing by far, as in its sign-off, so the
check fails with valid figures:

.. list-table:: Flat timing of r35 with the bank of r17 (ps), at 5% OCV with propagated clocks
   :header-rows: 1
   :widths: 10 10 14 16 12 14 14 12

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Failing
     - Hold WNS
     - Hold TNS
     - Failing
   * - func
     - SS
     - -896.7
     - -1,705,830.2
     - 6,314
     - -159.2
     - -18,828.5
     - 738
   * - func
     - FF
     - -397.4
     - -90,905.0
     - 1,359
     - -146.9
     - -88,014.0
     - 2,467
   * - shift
     - SS
     - 678.6
     - 0.0
     - 0
     - 1.1
     - 0.0
     - 0
   * - shift
     - FF
     - 767.1
     - 0.0
     - 0
     - -43.2
     - -189.4
     - 9

The failing columns count endpoints. The worst paths are:

- setup at SS, from ``u_memport.line_address_q[3][35]`` to
  ``u_memport.rd_out_q[23]``, within the top. Sign-off's slack check gives
  the same -896.7 ps.
- setup at FF, from ``u_memport.barrier_sent`` to ``u_epoch.sent_q[0]``.
- hold at FF, from ``gen_bank[2].u_bank/u_push.data_q[0][2]`` through the
  copy's port buffer ``output1916`` (``push_data[2]``) and ``hold47680`` to
  ``u_memport.line_data_q[2][2]``. The buffer drives 15.9 fF: 11.0 fF of the
  bank's part of the net, 4.4 fF of the top's and the load pin. Sign-off,
  which times the top on the bank's Liberty view, gives -149.2 ps on the same
  paths.
- hold at SS, from ``scan_in[23]`` to the SI pin of
  ``u_memport.line_data_q[3][224]``.
- hold in shift at FF, from ``mem_fill_id[0]`` to ``u_memport.fill_valid[0]``.

Before and after, on the same inputs in func mode. In OpenROAD's link the
reader's report listed 3,640 port buffers of the copies without parasitics,
and 4,307 drivers whose networks left out 11,166 loads. The old count took
both together.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Link
     - Drivers without parasitics
     - Setup WNS at SS
     - Hold WNS at FF
   * - OpenROAD, ``link_design -hier``
     - 19,145
     - -882.4, not valid
     - -225.0, not valid
   * - OpenSTA, ``link_design -no_black_boxes``
     - 0
     - -896.7
     - -146.9

``flat_timing_bad.sh`` now also takes the bank's net of ``bist_fail[0]`` out
of a copy of the bank's SPEF. On r35 the check then fails on 8 drivers whose
parasitics miss a load, ``output1687/Y`` in every copy, with the slack as
above. The period case still fails (setup -1205.7 ps at SS), and the clock
case now cuts a leaf buffer of 24 registers, which are found unclocked. The
bad cases took 35 minutes.

``make flat-clocks`` on the same sessions passes: ``clk`` reaches the
registers of both levels at a mean of 964 ps at SS (spread 523 ps) and 569 ps
at FF (spread 356 ps), and every copy's registers are clocked.

Alone (``FLAT_TOP=bank``) the bank of r17 passes in 57 s: setup +15.2 ps at
SS, hold +10.6 ps at FF. The bad cases fail there too, the missing net on
``output1687/Y``.

Not yet run:

- The newest bank layout in ``build/bank`` (final at 02:37) in the flat
  checks, power and IR, since no top was laid out on its views. Alone it
  proves equal to the RTL of ``323e043`` (16 s), has setup +25.3 ps at SS and
  hold +9.5 ps at FF, and ``clk`` reaches its registers at a mean of 274 ps
  at SS.

Notes
-----

- The flat netlist fails the four-state reset check where the RTL passes. On
  the top's synthesized netlist of r16, with the bank's RTL in place of its
  netlist, ``west0_ready`` and ``west1_ready`` stayed unknown as well. Their
  unknown traces back to the control registers, where inferred clock gates
  (``clockgate$_1556`` and ``clockgate$_1557``) take their enables from
  registers that they clock themselves (``u_regs.command_awaiting_q``,
  ``command_in_flight_q``, ``command_pending_q``, ``ecc_on_check_q`` and
  ``ecc_double_q``). Their reset is synchronous and enters through the gated
  clock, so it never arrives while the enable is unknown. On silicon the same
  loop holds them in their power-up state whenever the enable comes up low.
- The flat figure stands where it differs from the sign-off's timing of each
  level alone. Hold inside a bank copy is timed through the copy's own cells
  and the top's tree, not through the bank's view.
- A changed gate deep in the logic can leave a proof without an answer. On
  an eight-bank netlist in development, one AND gate made an OR gate ran into
  the 1800 s budget and failed with no answer. A port buffer gives a quick
  difference, so the case uses that.
- Idle cycles are judged at the ports, with the margins above. An enable more
  than 32 cycles after the last port activity or more than 64 before the next
  one fails the check.
- ``make equiv`` proves each layout against the RTL in ``rtl/``. While a
  layout is older than the RTL it fails, and ``EQUIV_RTL`` names the files
  that the layout was built from. The same holds for ``CHECK_RTL`` and
  ``IR_DUTY``.

Power
-----

``make power`` measures the standard-cell power of the flat final netlist at
TT, 25 C, with activity from the gate-level netlist in the testbench's
``workload``, ``quarter`` and ``idle`` runs. Idle power must be at most 15% and
quarter-load power at most 40% of full-load power, which is that of the
``workload`` run.

The top's final netlist with the bank's (``final.v`` of both levels) runs the
unchanged testbench in the simulator under a harness of ours,
``tests/power_harness.sv``, with the kit's cell models and the project's macro
models. The simulation is two-state with random start values (seed 1) and has
no cell delays. The three runs go side by side, and each must end with the
testbench's own pass. Each dumps the netlist to a VCD file from the start of
its window, and the file is cut after the window's last edge, because the
simulator dumps on to the end of the run. Every window is 2000 ``clk``
cycles:

- ``workload``: the testbench's own measured window, after 500 cycles of
  warm-up at full load (cycles 807 to 2807).
- ``quarter``: from 300 cycles after the quarter-load traffic starts (cycles
  607 to 2607). The traffic stops 100 cycles after the window ends.
- ``idle``: from the 250th of the testbench's 2500 idle cycles (cycles 1152 to
  3152), so that the last transfer has long drained.

The place-and-route tool then links both netlists, with the kit's LEF views
and without the bank's, from the TT NLDM libraries of all three thresholds
(AO, INVBUF, OA, SIMPLE and SEQ at 0.7 V and 25 C) and the macros' own Liberty
views, reads the top's SPEF and the bank's SPEF once
for each copy under its path, and the functional constraints with propagated
clocks. It then reads the dump and reports power by group
(``tests/power.tcl``). The check fails unless eight bank copies are found,
each SPEF is newer than its netlist, and every one of the 1,018,833 cell pins
takes its activity from the dump. It also writes the power of every leaf cell
for the IR check, with a digest of both final DEFs.

The standard cells are the sequential, combinational and clock groups. The
macros' power from their Liberty views is listed beside them and is not part
of the ratios.

IR drop
-------

``make ir`` solves the static IR drop of VDD and VSS with PDNSim in the
place-and-route tool (``tests/ir_drop.tcl``), at 1.25 times full-load power,
in two sessions that run side by side:

- The top's final layout with every bank copy laid into it, fed from bumps
  on a 50 um grid over the die, VDD at multiples of 50 um from the die origin
  (60 bumps) and VSS offset by 25 um in both directions (54 bumps). Each bump
  is a 10 um square source at the top layer.
- The bank's final layout once for each copy, with that copy's cell and macro
  powers, fed at its supply pins, the M5 straps, by sources every 2.7 um
  along them.

A bank copy enters the top's grid where the top's M6 straps land on the
copy's M5 straps, and it draws its current through its own grid below them.
The top's session therefore reads the bank's supply wires, vias and cells out
of the bank's final DEF (``tests/ir_grid.tcl``) and places them in the top's
database at each copy's position and orientation, for the analysis only.
Every bank cell draws its own copy's power there, and the copy's supply pins
are disconnected. Probes that draw nothing are laid on the copies' M5 straps,
one on every piece of at most 2.7 um (720 a rail in each copy), and give the
top's drop along the straps.

Every standard cell draws its own power in the ``workload`` window, which
``make power`` writes for each instance, times 1.25. The check refuses these
powers when they belong to other layouts or when a pin lacked activity. Every
macro draws its power at full activity times its enable duty in the workload
window, times 1.25. Full activity is 3 mW for a data macro (256x256), 2 mW for
a log macro (256x128) and 1 mW for a check or tag macro (256x32, 256x34). The
duty is read from the output of ``make idle-enables`` (``IR_DUTY``), which
must be newer than every RTL file. The platform gives M8 and M9 no
resistance, which stops the solver, so they get 8.4e-3 and 8.9e-3 with
``set_layer_rc``.

The sessions read no Liberty view. PDNSim adds the power that timing finds
for a cell with a view to the power given for it, so every cell would draw
its default activity on top of its measured power (on a lone inverter, 15
times the current given). A library that holds only the kit's units lets the
platform's resistances be read as it states them, and a session stops if any
cell view is loaded.

The drops of the two levels add, and the figures are:

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Figure
     - Where
     - Limit
   * - top
     - the top's own cells and the probes on every copy's straps, in the
       top's solve
     - 1.2% of 0.7 V at the workload's power
   * - bank
     - every cell of each copy in the bank's own solve
     - the same
   * - sum
     - for every bank cell, its drop in the bank's solve plus the worst
       probe on the strap pieces within it, or on the nearest piece of its
       rail
     - 3% at 1.25 times
   * - joint
     - every bank cell in the top's solve, both levels solved together
     - 3% at 1.25 times

The drop is linear in the currents, so one solve at 1.25 times serves all of
them. The sum takes the bank's straps as ideal sources in the bank's solve
and the bank's own grid as a path for the top's current in the top's solve,
so it lies a little above the joint figure.

The check fails where a bank copy is drawn at its own supply pins. PDNSim
draws a block's whole current at one node, tied to every shape of its pins
at 1 mOhm, and the solver of the first two-level top did the same. A copy
laid into the top's solve must hold every instance of the bank's own solve
and all its probes. The solver must report the total power that was given
for every run, to within 0.1% or the last digit it prints, and the worst drop
in each voltage file must match its report.

``tests/ir_drop.py`` then draws a map of each rail over the whole die
(``build/checks/ir/vdd.png`` and ``vss.png``) with KLayout's Python module.
Each 1 um bin takes the colour of the worst pin in it: the top's drop for a
top cell, and the sum for a bank cell placed through its copy's position and
orientation. The steps are 0.3% up to the limit of 3%, and one above. Macros
are filled with the drop at their supply pin, bumps are drawn as squares, and
the worst pin is boxed.

Testbench
---------

The testbench (``tb/windlass_tb.sv``) drives the engine only at its ports.
A reference model numbers every accepted request, checks the value, tag,
sequence number and status of every response, and at every durability
acknowledge checks that the host memory model's durable image equals the
reference image after some prefix of the sequence. The bank count and the
address fields come from ``windlass_pkg``, so the same runs serve four and
eight banks. ``tb/run.sh`` builds it with Verilator and runs the twelve runs
of ``tb/runs.txt``. Each run ends with every request answered and every
update durable, then checks the error counters and prints ``BENCH PASS``.

The bank level adds three cases, each covering a row of the design review:

- Hit latency (H1). At the end of every run, with all epochs durable and the
  epoch interval set out of reach, every bank takes a warm-up miss and then
  single hits until one was accepted in an even and one in an odd cycle. Each
  must reach the east valid within 10 cycles of the west transfer. The hit is
  shifted by one cycle between tries, so a bank needs two or three. The
  ``hazards`` run keeps its own 16 hits as well.
- Sleeping banks (H2). After the 2500 idle cycles of the ``idle`` run, each
  bank in turn takes a miss, a hit on the line it filled and a miss on
  another tag of the same index, which evicts the line that the hit made
  dirty. Each request comes alone, 64 or 65 idle cycles after the last, when
  every bank clock gate has closed. The hit is held to the same 10 cycles.
- Power loss with every bank asleep (H3). In the ``powerloss`` run, with all
  earlier epochs durable, every bank takes four atomics that stay in the open
  epoch, and the engine idles for 100 cycles before ``pl_fail`` rises. The
  replay must rebuild them once, which the durable image at the replay's
  acknowledge and an atomic on every word afterwards both check.

Four cases check rules of the interface specification and the register map
that the runs above left open:

- BIST start against a west request (``bist``). With every epoch durable and
  ``EPOCH_INTERVAL`` at 65535, a fetch-add on west0 is offered a number of
  ``clk`` cycles after the CONTROL write that starts the BIST, one more in
  each try, from offers that reach the engine before the start pulse, whose
  start is refused, to three tries whose start is taken. In a try whose start
  is taken the fetch-add must wait for the whole run, and after a power loss
  before its epoch is durable the durable word must hold it. A request
  logged while the BIST owns the log macros fails both. The sweep must see
  at least one refused start and three taken ones.
- Close period under steady traffic (``epochs``). West0 offers a fetch-add in
  every cycle over 24 lines that hit, and barriers are acknowledged after 8
  cycles, at ``EPOCH_INTERVAL`` 100, 250 and 333. Each epoch's boundary is
  taken from the durable image at its acknowledge, and with an accept in
  every cycle the spacing of two boundaries is that of their closes. It must
  equal the interval within one cycle.
- First access behind another slave (``resets``). A stand-in for another
  slave holds HREADY high at the first two ``hclk`` edges after ``hresetn``
  rises, and an ID read or an ``EPOCH_INTERVAL`` write has its address phase
  at edge 1 or edge 2. The read must return the ID and the write must be
  carried out.
- STATUS over a core reset (``resets``). Sixteen pipelined STATUS reads, one
  in every ``hclk`` cycle, run while ``rst_n`` falls, at five phases against
  ``hclk``. Every read that shows CORE_IN_RESET must show bits 23 to 0 as
  zero, and each try must see CORE_IN_RESET at least once.

Two older cases were changed for eight banks. The case of the second spine
slot into an idle bank sends 14 atomics to each bank four times with no
close by the interval, which at eight banks fills the log, so every round
over the banks is now made durable before the next. The full-log case of
the ``backpressure`` run counted the log as full at 8 free entries. The west
ports close while fewer than 16 are free and at most 10 more reach the log,
so the log now counts as full below 16 free, and the count it settles at
must lie between 6 and 15. Eight banks stopped at 9 and the hardened banks at
6 with the same traffic.

The mutant check of the sign-off on the frozen RTL left six survivors. We
answered each with a case at the ports, where the place can be reached, and
built each mutant into a copy of the RTL, limited to its one bank, to see the
case fail there.

.. list-table::
   :header-rows: 1
   :widths: 8 30 36 26

   * - Mutant
     - Place
     - Case
     - Result on the mutant
   * - 9
     - queue's epoch match stuck at 0, bank 2, built at all eight queue
       places
     - ``epochs``, held responses over a close: with both east ports
       stopped, 16 atomics fill a bank's response path and queue, a later
       atomic of the same epoch goes to the next bank, and the epoch closes
     - durable image at the acknowledge matches no prefix (sign-off's
       mutant, at one place, survived: see Mutants on the frozen RTL)
   * - 21
     - bank response credits, bit 1 stuck at 0, bank 2
     - ``backpressure``, hit beside a stopped east port: one to four
       responses wait at one port, then a hit for the other port
     - hit not answered while 3 responses wait
   * - 31
     - word 0 decoder, syndrome bit 7 stuck at 0, bank 7
     - ``ecc``, a stuck bit 5 of word 0 added to the data macros' faults
       (its column holds check bit 7), written as one and read back
     - wrong old value
   * - 90
     - flush wait count, bit 1 of the increment stuck at 0, bank 0
     - ``epochs``, flush under full load: four lines of a bank dirty at the
       close, both west ports then offer atomics on two other lines of that
       bank in every cycle, and the barrier must go out within 400 cycles
     - no barrier
   * - 95
     - ``!p2_bad`` stuck at 1 in the write-newer flag, bank 7
     - none at first; now ``ecc``, flush reads behind atomics on words with
       double errors (see Mutants on the frozen RTL)
     - write for the closed epoch after its barrier
   * - 97
     - queue's epoch match stuck at 1, bank 4, built at all eight queue
       places
     - ``epochs``, flush under full load, as for 90
     - no barrier (sign-off's mutant, at one place, survived: see Mutants
       on the frozen RTL)

The flush under full load gave its barrier at most 101 cycles after the close
command on the RTL. Four lines at one flush read every eighth slot need
about 64 cycles, and the 400-cycle limit stays well below the 1000 cycles
after which the log would fill and stop the load. Both epoch cases run for
every bank, and the hit beside a stopped port holds the port with the bank's
parity.

Mutant 95 changes the result only when an atomic of the newer epoch on a
word with an uncorrectable error is in apply while the flush read of its
index is in the read stage, the read slot right behind it. The flush read
then takes the line from the macro instead of the forwarded one and skips
the clean-tag write, so the line stays dirty with the closed epoch's bits
while that epoch's map bit is clear. It shows at the ports only when the line
is pushed again for that epoch after its barrier, by a victim write or by a
copy on write of an atomic of the next epoch before the next close, which the
host memory model fails. The pushed data is the same. Placing one atomic in exactly that slot needs the close marker's cycle,
which the bench sees only through the close command's crossing. The case
described under Mutants on the frozen RTL reaches the slot without it, and
a copy on write after the barrier shows the line left dirty.

The bank level's own mutant check (the top's bench on the bank where it
stands, run r16) left 14 of 30 survivors, most of them in the word decoders
and the flush search. We added three cases for them:

- Every data bit (``powerloss``). All 256 data bits of index 250 are stuck
  at 0, and host memory starts the swept lines in zeros. In every bank, a
  one is swapped through every bit of every word of its line, so each swap
  returns the value before it through a single-error correction, and the
  last value of each word is also read by a close's flush. Each word must
  add exactly 65 corrected events and no uncorrectable one.
- Every check bit and every even syndrome (``ecc``). The check bits of index
  200 are stuck at 0 (the BIST still fails the check-bit macros), so the
  value stored chooses the check-bit error pattern. Every word of every bank
  takes a single error at each of its 8 check bits. Bank 0 then takes all
  127 even patterns in every word, and each other bank a seventh of them.
  Such an atomic must answer DATA_ERROR with the word as stored, and the
  victim write of its line must carry that word into the durable image.
  The bank counts are checked exactly after each step.
- Every index over a close (``epochs``, banks 0 and 5). All 256 indexes of
  the bank are dirty, half with a second update, when the epoch closes.
  Twelve atomics of the closed epoch wait in the queue behind stopped east
  ports while the flush starts, then atomics of the next epoch take copies on
  write on the even lines of the upper half. The acknowledge must show
  every line with its value at the close, from exactly 256 writes.

We built each survivor into a copy of the RTL, in all eight banks, with a
place of our choosing where the draw does not name one (the decoder's bit
and row, the constant's index), and ran all twelve runs on it.

.. list-table::
   :header-rows: 1
   :widths: 8 38 30 24

   * - Mutant
     - Place, as built
     - Failing runs
     - First failure
   * - 0
     - queue's epoch match, bit 7 of the entries' epoch inverted
     - ``epochs``, ``backpressure``
     - durable image
   * - 1
     - fill block of miss slot 1, line bit 6 inverted
     - none
     - survives
   * - 3
     - apply select of index 60 matching 188
     - ``hazards``, ``epochs``, ``ecc``
     - durable image
   * - 4
     - word 0 class, row 0 of column 20 inverted
     - ``powerloss``, ``ecc``
     - DATA_ERROR for a single error
   * - 18
     - word 1 correction, row 5 of column 33 inverted
     - ``powerloss``, ``ecc``
     - uncorrected value
   * - 19
     - word 0 correction, column 40 inverted after row 2
     - ``powerloss``, ``ecc``
     - wrong value
   * - 21
     - word 2 class, row 1 of column 10 at 0
     - ``ecc``
     - OK for a double error
   * - 23
     - word 3 class, row 6 of column 4 at 0
     - ``powerloss``
     - DATA_ERROR for a single error
   * - 24
     - take select of index 100 matching 102
     - ``epochs``, ``backpressure``
     - no acknowledge
   * - 26
     - group 10 loaded on a take in group 14
     - ``epochs``
     - no acknowledge
   * - 27
     - apply select of index 151 stuck at 1
     - ``epochs``
     - durable image
   * - 29
     - word 3 correction, row 6 of column 50 at 1
     - ``ecc``
     - OK for a double error
   * - 94
     - flush-reading flag inverted
     - all but ``hazards``
     - durable image
   * - 110
     - flush wait count, bit 0 of the increment at 0
     - ``epochs``, flush under full load
     - no barrier

Mutants 3 and 24 as built also fail older runs, so the draw's indexes must
be ones that those runs never dirty, and the every-index case covers all of
them. Mutant 94 fails the older runs in every form we built (the flag
inverted, or only its reader in the map set or in the copy on write), so
the draw's change is not one of them, and we could not show it.
Mutant 1 needs a fill request from miss slot 1 for a line whose victim write
still waits in the bank's push buffer, with the write channel backed up past
the memory port's staged writes. The ``hazards`` run now has that case for
every miss buffer entry (see the survivors of the bank's draw below). The twelve
runs took 8.2 s on the RTL (``powerloss`` 55,469 cycles, ``ecc`` 50,340 and
``epochs`` 27,384).

Read slots and west stalls
--------------------------

``make slots`` places the throughput loss of the ``workload`` run. It builds
the testbench with ``tests/slot_monitor.sv``, whose probes are bound into
every ``bank`` and into the ``sequencer``, and runs ``+test=workload`` alone
into ``build/slots``. The design names that the probes read are listed
together at the top of the monitor. A bank's number is the index of its
``gen_bank`` scope.

Over the bench's measured window the monitor counts, for each bank, the read
slots (every other cycle) taken by an atomic from the queue, a flush read, a
parked atomic reissued from the miss buffer and a miss whose fill landed,
and those left idle. For each west port it counts the cycles with the valid
high and the ready low, and charges each to the reason why that port's head
last waited in the sequencer:

- credit, no queue credit for the head's bank
- response, the same, while that bank's queue head waits for room in its
  response buffer
- log room, too few free log entries
- other, a close marker or replay in the spine slot, a head younger than
  the one taken beside it, or no well-formed head in the intake

A head that waits one cycle closes its port for two, which is why the stall
is charged to the last wait and not to the same cycle. The target fails when
the build or the run fails, when a bank has no probe or takes more slots
than the window has, or when the queue slots of all banks differ from the
atomics answered in the window by more than 16 for each bank.

.. list-table:: Read slots of the ``workload`` window, RTL of ``d83d72c`` (1000 slots a bank)
   :header-rows: 1
   :widths: 12 16 16 16 16 16

   * - Bank
     - Queue
     - Flush
     - Reissue
     - Fill
     - Idle
   * - 0
     - 459
     - 116
     - 80
     - 0
     - 345
   * - 1
     - 406
     - 109
     - 65
     - 0
     - 420
   * - 2
     - 472
     - 118
     - 86
     - 0
     - 324
   * - 3
     - 442
     - 111
     - 65
     - 0
     - 382
   * - 4
     - 463
     - 118
     - 68
     - 0
     - 351
   * - 5
     - 453
     - 118
     - 63
     - 0
     - 366
   * - 6
     - 459
     - 120
     - 69
     - 0
     - 352
   * - 7
     - 463
     - 118
     - 65
     - 0
     - 354
   * - All
     - 3617 (45.2%)
     - 928 (11.6%)
     - 561 (7.0%)
     - 0
     - 2894 (36.2%)

.. list-table:: West stall cycles of the same window (2000 cycles)
   :header-rows: 1
   :widths: 14 18 18 18 16 16

   * - Port
     - Credit
     - Response
     - Log room
     - Other
     - Total
   * - ``west0``
     - 110 (5.5%)
     - 15 (0.8%)
     - 0
     - 50 (2.5%)
     - 175 (8.8%)
   * - ``west1``
     - 132 (6.6%)
     - 22 (1.1%)
     - 0
     - 56 (2.8%)
     - 210 (10.5%)

The run gave 1809 atomics per 1000 cycles against the limit of 1950, with
3617 atomics answered and 3617 taken from the queues. Every miss filled
during the warm-up, so no fill landed in the window. Stalls on credit make
up most of the loss. Every bank still left a third of its slots idle, so we
read the credit stalls as short bursts of addresses into one bank, which the
flush reads and reissues (a fifth of the slots) drain more slowly. The other
stalls come to about 50 cycles a port. At an epoch interval of 100 the
window holds about 20 closes, and each close marker holds both heads for a
cycle, which keeps each port closed for two.

Testbench results
-----------------

All twelve runs passed in Verilator on the RTL of ``d83d72c``, 5.8 s in all.
The hit latency was 9 cycles in every bank for both parities, and the log
settled at 6 free entries in the full-log case.

.. list-table::
   :header-rows: 1
   :widths: 50 18 14 18

   * - Run
     - Cycles
     - Time
     - Result
   * - ``workload``
     - 3513
     - 0.23 s
     - pass
   * - ``quarter``
     - 3447
     - 0.19 s
     - pass
   * - ``idle``
     - 7186
     - 0.28 s
     - pass
   * - ``hazards``
     - 11,035
     - 0.37 s
     - pass
   * - ``epochs``
     - 4623
     - 0.25 s
     - pass
   * - ``powerloss``, stuck log bit
     - 25,623
     - 1.64 s
     - pass
   * - ``resets``
     - 11,035
     - 0.57 s
     - pass
   * - ``ecc``, stuck macro bits
     - 7991
     - 0.33 s
     - pass
   * - ``backpressure``
     - 8208
     - 0.40 s
     - pass
   * - ``bist``
     - 4774
     - 0.17 s
     - pass
   * - ``random``, seed 1
     - 12,895
     - 0.59 s
     - pass
   * - ``random``, seed 2
     - 13,406
     - 0.73 s
     - pass

The monitor's own check was seen to fail with the queue probe tied to the
flush take: 928 queue slots against 3617 atomics answered. The new cases were
not run on gate netlists, and the sign-off's mutant run was not made.

Mutants on the frozen RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

With the cases above, sign-off's mutant check passes at both levels on
commit 7fbed99. At the bank level it catches 29 of 30 mutants over all
modules and 19 of 20 in control logic (the other one of each proved
equivalent), and the bank's whole sign-off run, gate simulation of every
run on both netlists included, passes. At the top it passes its bars, but
three mutants of its draw survived, although the cases above catch the
versions of them that we built by hand:

- 9 and 97: ``rtl/bank_queue.sv:123``, the closed-epoch match of the queue,
  stuck at 0 (bank 2) and at 1 (bank 4).
- 95: ``rtl/bank.sv:582``, ``p2_bad`` stuck at 0 in ``newer_next`` of bank 7,
  which shows only when an atomic of the new epoch with an uncorrectable word
  is in apply while the flush read of the same index is in the read stage.

Why 9 and 97 survived
^^^^^^^^^^^^^^^^^^^^^

The check draws one bit of one operator of the RTL as Yosys reads it, and
Yosys unrolls the loop over the queue's places, so line 123 stands in the
mutated design once for each of the eight places of a bank's queue. The draw
changed one of them and left the other seven as they are: mutant 9 clears
the match of place 4 of bank 2 (``u_queue.entry[4]``) and mutant 97 forces
the match of place 5 of bank 4 (``u_queue.entry[5]``). The mutant list names
only the line. Our hand-built copies changed the line itself, and so all
eight places of the bank, which is a different and much larger fault:

- In the case of held responses over a close, five atomics of the closed
  epoch wait in the queue. One place that misses the match is covered by the
  others, and as they drain, the one ahead is in the read or apply stage,
  which holds the flush too. Stuck at 0 at one place never lets the flush
  end early there.
- In the flush under full load, each place of the queue is empty in some
  cycles. A place that always matches holds the flush only until it next
  empties, and the barrier still came well within the 400 cycles.

The check runs every run of the bench on each mutant, shortest first, each
from a start of all ones (``+verilator+rand+reset+1`` with
``+verilator+seed+1``) under a limit on processor time, and a mutant is
caught by the first run that fails. 9, 95 and 97 passed all twelve; the log
that the check keeps is that of its last run, ``powerloss``. We built the
bench on the check's own mutated design with the check's build command and
ran the twelve runs with each mutant's select (``+signoff_mutant=N``) and the
check's run arguments: on the bench of ``7fbed99`` all twelve pass for 9, 95
and 97, as in sign-off. The same mutated design with the match changed at all
eight places of the bank instead, as we had built them, fails ``epochs`` for
both (and ``backpressure`` for 9), as the table above gives.

The new cases
^^^^^^^^^^^^^

Three cases answer them. Each judges only through the reference model and
the host memory model.

- One atomic held alone over a close, in every queue place (``epochs``).
  With both east ports stopped, two responses fill port 0's output and skid
  registers, and each bank's next nine responses fill its landing in the
  east strip and its response queue, so the tenth atomic of every bank waits
  alone in its queue when the epoch closes, with nothing else for the flush
  to wait for. Once the ports run again it dirties its line, and the flush
  must push that line before the barrier. After the acknowledge an atomic of
  the next epoch on the line must find it clean: a flush that ended early
  leaves it dirty, and the copy on write pushes it for the closed epoch after
  that epoch's barrier, which the host memory model fails. A queue place is
  the count of atomics the bank has taken, modulo eight, and every bank takes
  an odd count in each try, so over eight tries the held atomic of every bank
  stands once in each place. The held atomic of a bank is followed in the
  sequence by those of the banks after it, so the durable image at the
  acknowledge also fails when it is missing.
- The next epoch in every queue place (``epochs``). Every atomic of an epoch
  is answered and each bank holds four dirty lines of it when it closes,
  with the write channel held so that no flush can end. With east port 0
  stopped, atomics of the next epoch then fill each bank's response path and
  all eight queue places, and the rest wait at west port 0, which must stop
  taking them. Once the write channel runs, the barrier of the answered
  epoch must go out within 600 cycles while east port 0 is still stopped. It
  went out 38 cycles after the channel ran on the RTL.
- Flush reads behind atomics on words with double errors (``ecc``). Word 0
  of 32 lines of every bank, two groups of the flush search, holds an
  injected double error. For each bank in turn the 32 lines are made dirty,
  the epoch closes with the write channel held, so that the flush stops
  after its first few lines, and then, with the channel running, the bank
  takes an atomic on word 0 of each line in turn in every third slot, with
  atomics on a clean line of the bank between them. Under that load flush
  reads take every eighth slot and the flush goes to the lowest dirty line,
  so whatever the phase, some flush reads come right behind the atomic on
  word 0 of the line that they read. After the acknowledge an atomic on
  word 1 of each line must find it clean, as above.

Results
^^^^^^^

``make bench`` on commit eb127fc, with the simulator: all twelve runs pass,
7.6 s together. The twelve runs of the same bench in Verilator, one after
another: all pass, 10.7 s together against 9.1 s for the bench of
``7fbed99`` in the same way (``epochs`` 32,123 cycles against 27,230, and
``ecc`` 60,664 against 50,340).

On the check's own mutated design, every run of the bench of eb127fc, as the
check runs it, with no mutant on and with each of the three:

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Mutant
     - Failing runs
     - First failure
   * - none
     - none
     - all twelve pass
   * - 9
     - ``epochs``
     - try 3 of the held atomic (place 4 of bank 2): the durable image at the
       acknowledge matches no prefix, then the host memory model takes a
       write of the bank's line for the closed epoch after its barrier
   * - 95
     - ``ecc``
     - bank 7: writes of two of its lines for the closed epoch after the
       barrier, from the copies on write after the acknowledge
   * - 97
     - ``epochs``
     - the barrier of the answered epoch does not go out within 600 cycles
       while the next epoch fills every queue

Sign-off's mutant check itself (``signoff run signoff/windlass.toml --only
mutants``) on commit eb127fc, with the same draw and a mutated design equal
to that of the run that left the survivors, passes: it catches 30 of 30
mutants over all modules (26 and 27 set aside by rule and redrawn, as
before) and 20 of 20 in control logic (one more proved equivalent), in
1180 s. It gives 9 and 97 as caught by ``epochs`` and 95 by ``ecc``, and
every mutant that it caught before is still caught, some by another run,
since the runs go shortest first. No other check of the
sign-off was run with it.

What these cases do not show
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- The place of the held atomic rests on the sizes of the response path: two
  registers at the east port, the three landing credits of a bank and the
  six entries of its response queue, which the bench takes as given (the
  last is not in the package). With other sizes the case still checks the
  RTL but may hold no atomic alone, and nothing at the ports shows that. We
  saw with a probe of the design's own state, which the bench does not keep,
  that in each of the eight tries every bank held exactly one atomic of the
  closed epoch, at each of its eight places over the tries, and that all
  eight places of every queue held the next epoch in the second case.
- Nothing at the ports shows that a flush read came right behind an atomic
  on a word with a double error. The same probe counted three such reads in
  every bank on the RTL (at indexes 105, 114 and 121), from the bench's
  usual start and from a start of all ones. The count rests on the flush
  reads' eighth slot and the search's lag, and the case could lose it if
  those change.
- The reference model accepts a durable image that equals any prefix of the
  sequence, so an acknowledge that misses the last atomics of its epoch
  passes unless a later atomic of that epoch is durable. The new cases lean
  on the host memory model's check of writes after a barrier for that.
- The new cases were not run on gate netlists.

Survivors of the bank's draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank-level mutant check on the frozen RTL left two survivors, 0 and 94.

Mutant 0 inverts bit 42 of the line multiplexer at
``rtl/bank_miss_buffer.sv:219``. Yosys puts entry 3 at the low end of that
multiplexer's input, so the bit is bit 6 of the line of miss buffer entry 2.
Only the copy of the multiplexer that is compared with push buffer entry 0
carries it, because the compare with entry 1 and the fill request line have
copies of their own. The fault therefore shows only when entry 2 asks for a
fill while push buffer entry 0 holds a write of the same line. The write
stays in the bank only while the memory port's output and skid registers and
the bank's line landing are full, and the older fill cases never got that
far, because their write-back waited in the memory port.

The ``hazards`` run now has a case for it, a fill against a write-back held
in the bank:

- In bank 3, with the write channel stopped, three victim writes fill the
  memory port's staged writes and the bank's line landing.
- A miss of tag 2 then pushes the dirty tag 1 of the same index into push
  buffer entry 0, and an atomic on tag 1 joins behind that miss.
- Clean misses on other indexes ahead of the pair place the atomic on tag 1
  in miss buffer entry 0, 1, 2 and 3 in turn. For entry 0 the first of two
  misses is answered before the atomic arrives.
- Every other atomic must be answered with the channel stopped, and the one
  on tag 1 must not be. All of them must then be answered once the channel
  runs, and the reference model checks the old value on tag 1, which a fill
  that overtook the write gets wrong.

On the check's own mutated design, built with the check's build command and
run with its run arguments, ``hazards`` fails with mutant 0. The atomic on
tag 1 from entry 2 returns the value from before the write (``...b5e7``
where ``...b60b`` is expected, cycle 7807), the new check finds it answered
with the write held, and the next acknowledge's durable image matches no
prefix. With no mutant on, all twelve runs pass on that design. A probe of
the design's own state, which the bench does not keep, showed the fill
request held for 124 cycles in each of the four entries, with its line in
push buffer entry 0.

Mutant 94 changes the hold path of ``flush_reading``. In the mutated design
the flag loads the unchanged expression in issue cycles (``parity_q`` high)
and its own inverted output in the other cycles, where the RTL holds it. The
flag is read only through ``cow``, which is gated by ``p2_valid``, and
through ``map_set``, which needs ``write_line`` and so ``p2_valid`` as well.
``p2_valid`` loads ``parity_q && p1_valid`` and is cleared in reset, so it is
high only in the cycle after an issue cycle. Whenever the flag is read it
therefore holds the value loaded at the issue edge before, as in the RTL,
and the inverted value stands only in issue cycles, where nothing reads it.
The mutant is equivalent from any state after a reset, and no case at the
ports can show it. The check's bounded proof found no difference in 7
frames, and its unbounded proof ran out of time. All twelve runs pass with
it. The change as the mutant list words it, the loaded value inverted, fails
``quarter`` and ``epochs`` at their first acknowledge when built into a copy
of the RTL.

The ``hazards`` run now takes 13,057 cycles against 11,035, about 0.06 s
more with the simulator, and the twelve runs took 18.9 s together. Two
limits remain.

- The case rests on the memory port staging two writes and one line a bank.
  With deeper staging the write would leave the bank, the memory port's own
  hold would cover the fill, and the case would pass without reaching the
  bank's hold. Nothing at the ports shows which hold acted.
- The new case was not run on gate netlists.

Survivor of the top's draw
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's mutant check on r62 left survivor 100, the hold of ``access_q``
through wait states stuck at 1 at ``rtl/control_regs.sv:306``. With it, a
cycle with ``ahb_ready`` low and the address registers loading (a fabric
reset, or ``ahb_sel`` high during another slave's wait states) opens a read
strobe that no transfer asked for, and ``ahb_rdata`` shows a register
value. The AHB master model now checks at every ``hclk`` edge that
``ahb_rdata`` is zero unless a read data phase of the control port is open.
It arms once ``hresetn`` has been low at two edges in a row with
``ahb_ready`` low, where the port clears its address registers.

On the check's own mutated design, ``resets`` fails with mutant 100
(``ahb_rdata 00000064 outside a read data phase`` at hclk 461, the
EPOCH_INTERVAL value during the fabric reset that follows a read of it),
at two seeds and power-up fills. All twelve runs pass with no mutant, also
at other seeds and power-up fills for ``resets``, ``idle``, ``random``,
``bist`` and ``hazards``. Two limits remain.

- Only ``resets`` catches the mutant. The reset at the start of each run
  does not, because the power-up contents of the address registers then
  select a register that reads zero.
- No run drives ``ahb_sel`` high in another slave's wait states, so the
  leak in that case is checked by the monitor but never exercised.

Sign-off's mutant check of the top, run alone at commit 53d4b56, then
catches 30 of 30 and 20 of 20, mutant 100 in ``resets``.
