r07 Clean detailed route
========================

Same RTL and synthesis as r06 (commit 2e5578e). The floorplan also keeps
0.96 um between each bank's check and tag macros. The router ended with no
marker::

  [INFO DRT-0199]   Number of violations = 0.

=========================  ==============  ==============
item                       r06             r07
=========================  ==============  ==============
router markers             12              0
setup WNS, SS              +7.7 ps (grt)   +22.4 ps
hold WNS, SS / FF          +22.9 / +10.1   -25.5 / -17.0 ps
port registers over 30 ps  0               2 (-31.4 ps)
=========================  ==============  ==============

Hold got worse from global route to detailed route, since the routed wires
differ from the estimate that repair used. Two bank 1 registers on port
paths came 31.4 ps early against the clock's mean arrival. Both are left to
the ECO stage on the routed database. Finish, GDS and sign-off were not run
on r07 at the time of this record.
