r04 South banks turned around
=============================

Same RTL and synthesis as r03. The south row turned each bank around (data
macro, channel, check and tag macros), so that its check and tag macros stood
back to back in the middle of the row, under the north pair's data macros.

========================  ==================  ==================
item                      r03                 r04
========================  ==================  ==================
placement WNS / TNS, SS   -55.6 / -233.6 ps   +4.5 / 0 ps
clock tree WNS / TNS, SS  -6.1 / -29.4 ps     -14.4 / -186.9 ps
hold buffers, tree        9,886               8,741
macros 30 to 50 ps early  11 of 16            14 of 16
first global routes       1,156 tracks        2,866 tracks
after repair              903 tracks          2,780 tracks
setup after repair        +1.6 ps             +2.7 ps
========================  ==================  ==================

Placement and the tree improved, since each bank's logic now lies next to a
channel of its own on both sides of the band. Global routing got worse::

  [INFO GRT-9010] 2824 gcell edges exceed the adjusted capacity by 2866 tracks
  ('Horizontal', x 150 um, y 0 um)    1009   (summed congestion per 25 um tile)
  ('Horizontal', x 150 um, y 25 um)    867

All markers lie over the south check and tag macros and the band above them.
Over a macro only M6 runs east-west. The width of a wall does not matter: at
any x where both rows hold a macro, the band is the only way across, and the
south check and tag macros stood exactly under the north data macros. The
clock-gate enables that read ``mem_wr_ready`` missed by up to 14.4 ps after
the tree and were repaired on the global routes.

Decision: leave the width of the north data macros open in the south row
(run r05), so that no x in the middle of the die has a macro in both rows.
