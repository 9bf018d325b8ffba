r01 Eight banks, trial layout
=============================

The first layout run took the eight-bank RTL through synthesis, floorplan,
placement, clock tree and global routing. It was not routed in detail.

Results
-------

========================  ==============================================
item                      result
========================  ==============================================
synthesized cells         214,546 (28 macros), 30,994 um2 of cells
scan flops                46,722 in 32 chains of 1,460 to 1,461
core                      405.6 x 271.1 um, 62.3% at the start
placement, slow corner    WNS -26.6 ps, TNS -158.9 ps (ideal clocks)
clock tree, slow corner   WNS -49.1 ps, TNS -6,544.6 ps, hold +16.5 ps
hold buffers              14,706 after the tree, 8,666 more at global route
global route              546 tracks over 531 gcell edges, 443 after repair
========================  ==============================================

From the clock tree report::

  [INFO CTS-0901]  Latency 471.3 - 499.6 ps, skew 28.3 ps
  [INFO RSZ-0032] Inserted 14706 hold buffers.
  u_memport.rd_out_valid_q ... clock network delay (propagated) 510.7
  ... clock network delay (propagated) 426.5   (capture at the mean register)

The worst path ran from the memory port's output flop to ``mem_rd_valid``. The
path report counts its launch at the late edge and the reference register at
the early edge, which puts the flop 84 ps after the mean. The macro clock gates
were moved up the tree one buffer at a time and ended 5 to 74 ps ahead of the
flops of their unit, outside the 30 to 50 ps that the plan asks for, because a
step of the tree is about 40 ps.

Diagnosis
---------

* At 214,546 cells the design is about twice what sign-off can run on one
  level on this machine (about 110,000 cells on ASAP7), so eight banks cannot
  be signed off here.
* Most hold buffers sit on scan paths (``SI`` pins) between flops whose
  clocks share little of the tree, where 5% derates on a 480 ps tree leave
  up to 100 ps of hold to make up.
* ``scan_en`` was buffered by repair as a chain of up to 17 levels.

Decision
--------

The bank count goes to four (run r02). The clock problems are taken up in the
four-bank runs.

Not checked
-----------

Detailed routing, sign-off timing and everything after global routing.
