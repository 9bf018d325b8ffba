r02 Four banks, trial synthesis
===============================

A trial synthesis at four banks, with clock gating inferred for register
groups of four bits or more, decided the bank count and the gating.

========================  ==============================================
item                      result
========================  ==============================================
cells                     94,804, of them 25,542 registers and 16 macros
cell area                 15,122 um2 (LVT 10.2%, RVT 82.5%, SLVT 7.2%)
clock gates               2,987 inferred for 17,588 bits, 36 in the RTL
estimated worst slack     -152.5 ps before layout, ideal clocks
========================  ==============================================

From the synthesis log::

  2987 clock gates for 17588 bits, of which 0 keep a multiplexer; no gate for
  576 bits in small sets and 275 with a late or untimed enable
  the clock of 909 ps is missed by 51 ps ... by an estimate of the layout

At 94,804 cells the design fits the sign-off machine, and the gates take the
enable multiplexers away, so the cell count stays under the 110,000 that
sign-off runs at. The estimated miss of 51 ps runs from the core reset
synchronizer to ``mem_wr_valid`` and is left to layout.

Decision: four banks (``NUM_BANKS`` = 4), 12 bank macros and 4 log macros,
with inferred clock gating in the synthesis script.
