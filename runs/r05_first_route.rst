r05 Open width in the south row, first detailed route
=====================================================

Same RTL and synthesis as r03 (commit 2e5578e). The south row now leaves the
width of the north pair's data macros open: bank 2's data macro, a channel
and its check and tag macros stand west of that width, bank 3's check and tag
macros, a channel and its data macro east of it. No x between the log macros
and the east strip then has a macro in both rows.

Placement and clock tree
------------------------

========================  ==================  ==================
item                      r04                 r05
========================  ==================  ==================
south bank channels       71.2 um             37.0 and 36.5 um
placement WNS, SS         +4.5 ps             +9.8 ps
clock tree WNS / TNS, SS  -14.4 / -186.9 ps   -29.2 / -473.9 ps
macros 30 to 50 ps early  14 of 16            10 of 16
========================  ==================  ==================

After the tree, the late paths were clock-gate enables (``clockgate$_52`` and
others) and the writes into the check and log macros, and four macros stayed
late because no tap lay within 20 um of their gates. A second round that
reaches 45 um brought 14 of 16 into the window.

Global routing
--------------

With the stock adjustment of a quarter on every layer, 636 tracks overflowed
on the first routes, 510 of them on M6 beside the south check and tag macros
of bank 2. Less is now kept back on the horizontal layers
(``flow/global_route.tcl``):

==================================  =========  ==============  ============
adjustments M2, M4, M6 (rounds)     first      after repair    setup, SS
==================================  =========  ==============  ============
0.25, 0.25, 0.25 (30)               636        528             -4.3 ps
0.25, 0.20, 0.10 (30)               4          7               -0.4 ps
0.20, 0.15, 0.10 (30)               5          2               -5.4 ps
0.20, 0.15, 0.10 (100)              4          3               -10.4 ps
0.15, 0.10, 0.05 (100)              4          11              -3.5 ps
==================================  =========  ==============  ============

The few tracks left are single gcell edges at the corners of the north data
macros, where the gcell is partly covered by the macro, and every one has free
tracks. Lower adjustments did not remove them, so detailed routing was started
with the third row's settings and 100 rounds.

Detailed routing
----------------

The router ended with 23 markers after seven rounds::

  [INFO DRT-0199]   Number of violations = 23.
  [WARNING DRT-9910] 23 violations are left after 7 rounds; this layout does not close.

==========================  =====
marker                      count
==========================  =====
Metal Spacing               15
Short                       6
Lef58SpacingEndOfLine       2
==========================  =====

Most spacing markers lie between macros that touch: the log macro of each
row against the first bank's tag or data macro, and the two data macros that
stand back to back in a pair. Their edge obstructions on M1 to M4 are closer
than the spacing rule allows, which no routing can mend. The shorts and the
end-of-line markers are signal nets at the seam between the stacked check and
tag macros, where both macros' M4 obstructions meet. The stage report then
stopped, because extraction refuses a layout with shorts::

  [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

Fix for r06: the floorplan leaves a gap of at least 1 um, snapped to the M5
track, after each row's log macros and between the two data macros of a
pair, and 0.96 um (20 M4 tracks, under twice the row halo) between the check
and tag macros of a column.
