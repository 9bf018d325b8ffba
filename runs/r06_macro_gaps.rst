r06 Gaps between macros
=======================

Same RTL and synthesis as r05. The floorplan left at least 1 um after each
row's log macros and between the data macros of a pair. Global route ended
with 3 gcell edges over their adjusted capacity, all with free tracks, and
3,776 hold buffers were inserted. The router converged from 10,542 markers
in its first round to 12::

  [INFO DRT-0199]   Number of violations = 10542.
  [INFO DRT-0199]   Number of violations = 2034.
  [INFO DRT-0199]   Number of violations = 632.
  [INFO DRT-0199]   Number of violations = 162.
  [INFO DRT-0199]   Number of violations = 103.

========================  ===  ===
marker                    r05  r06
========================  ===  ===
Metal Spacing             15   6
Short                     6    4
Lef58SpacingEndOfLine     2    2
========================  ===  ===

Every marker left lies on M4 at the line where a bank's check and tag macros
meet (y = 159.9 um in the north row, 44.2 um in the south row), one signal net
per bank touching VSS and both macros' obstructions. The stacked check and
tag macros touch, so the pin nearest their common edge has no legal access.
Extraction again refused the layout because of the shorts.

Next fix: a vertical gap of 0.96 um between the check and tag macros of each
bank, on the M4 grid and taken from the centre band.
