r03 Four banks, macro rows alike
================================

The first four-bank run took RTL commit 2e5578e through synthesis with
inferred clock gates, the floorplan, placement, the clock tree and global
routing. Both macro rows had the same order: log macros, then each bank pair
with its check and tag macros at the ends and the two data macros back to
back in the middle.

Synthesis and floorplan
-----------------------

========================  ==============================================
item                      result
========================  ==============================================
cells                     95,301, of them 25,686 registers and 16 macros
cell area                 15,127 um2, SLVT 6.5% of cells
clock gates               2,983 inferred, 36 in the RTL
core                      296.2 x 199.8 um (1.48:1), 62.4% at the start
centre band               31.8 um between the macro rows
========================  ==============================================

Of the 2,983 inferred gates, 2,607 have enables deeper than two gates from a
flop and 365 read an input port (``synth/gate_enables.txt``). The enables are
as the RTL writes them; synthesis has no control over their depth.

Placement
---------

The first placement left ``scan_en`` and ``test_mode`` as the placer had
buffered them, in chains of up to 16 levels. The tree script then found one
load on each net and built nothing::

  Tree on scan_en: 0 buffers in 0 levels

It now takes out the placer's buffers first. The second placement gave::

  Tree on scan_en: 1420 buffers removed, 25674 loads, ... 2185 buffers in 4 levels
  slow  setup WNS     -55.6 ps  TNS       -233.6 ps  hold WNS      -8.5 ps

The worst paths ran from the data macros through the SEC-DED decoder to
``p2_cow`` (240 ps of macro clock-to-output with the 10% derate), and from
the core reset synchronizer to ``mem_rd_valid``.

Clock tree
----------

The tree was built with ``-max_skew 25`` (22 ps, latency 445 to 467 ps).
The clock tap hook went through four versions:

* Moving each macro's gate up its own branch one buffer at a time moved
  nothing, since the gates hang on the tree's upper nets. Macros ended 29 ps
  before to 14 ps after their flops.
* A search over all taps of the ungated tree loaded high nets with long
  wires and delayed every sink below them (60 port registers more than 30 ps
  from the mean in a trial on the built tree). It was dropped.
* Taps within 20 um and at most one level up, six of them tried and
  measured, then the gate and the buffer behind it sized: 11 of 16 macros in
  the window.
* Skewing port registers by their slack before repair put 983 port registers
  out of the window and was dropped. The kept version moves only the launch
  registers of outputs that still fail after repair, by 20 ps at most.

========================  ===============  ================  ===============
after the tree            no moves         taps and sizes    kept version
========================  ===============  ================  ===============
setup WNS / TNS, SS       -11.3 / -106 ps  -41.4 / -125 ps   -6.1 / -29.4 ps
hold WNS, FF              +10.0 ps         +10.0 ps          +10.0 ps
hold buffers              10,532           9,682             9,886
macros 30 to 50 ps early  0 of 16          11 of 16          11 of 16
port registers over 30    0                0                 0
========================  ===============  ================  ===============

The remaining setup misses are clock-gate enables (``clockgate$_52/ENA`` and
others, up to -6.1 ps) and ``mem_rd_valid``.

The core reset flop ``u_core_reset.held`` drives the forced-low valids of
both edges and was placed in the band at x = 123 um. It now launches 22 ps
before the mean, which closed ``mem_rd_valid`` to -1.3 ps.

Global routing
--------------

::

  [INFO GRT-9038] Overflow of the first routes: 83906 tracks on 36697 gcell edges
  [INFO GRT-9010] 1120 gcell edges exceed the adjusted capacity by 1156 tracks
  [INFO GRT-9010] 885 gcell edges exceed the adjusted capacity by 903 tracks

Setup after repair on global routes was +1.6 ps, with 4,869 more hold
buffers. Every congestion marker was horizontal, between x = 125 and 200 um:
the two data macros of each pair stood back to back in both rows, a wall of
66 um across the whole height but the 31.8 um band, where only M6 crosses
over the macros. Detailed routing was not started.

Decision: turn the banks of the south row around (run r04), so that no wide
wall of macros stands in both rows.
