r63 and r64: the top's supply grid over the banks
=================================================

The top of record, r62, misses the IR-drop limit of its level (1.2%) on
both rails, and its VSS drop was twice its VDD drop, worst in the four south
banks. r63 and r64 were laid out from r62's flow on the bank of r54, each
with one grid change, to find where the drop comes from. Both were laid out
in a folder of their own with 8 threads (r62 had 10), and judged by
``make power`` and ``make ir`` on their final layouts. Neither is a layout
of record, and neither grid change is in the flow.

Cause
-----

The drop along the bank copies' straps, read from the probes of
``make ir`` on r62 in bands of 10 um, is even over each bank on VDD
(14 to 21 mV at 1.25 times full load), while on VSS the south banks reach
37 to 41 mV in their southmost 20 um and stay near 20 mV elsewhere.

Two causes were tested:

- The M8 straps come in groups of three under each bump row, 50 um apart,
  so each M7 strap over a bank runs up to 42 um between feeds. r63 added
  two M8 and two M9 straps of each net between the groups, which cuts those
  spans to 16 um. M8 and M9 carry no signals.
- The bank's M5 supply pins end 0.53 um inside its edges, so they span
  130.2 um, and seven pairs of the top's M6 straps at 21.6 um span 130.3 um.
  The southmost VSS strap over each south bank overlaps the pins by 0.13 um
  only, and 8 of its 16 vias to M5 are missing, where every other M6 strap
  has 16 (a count of the vias in r62's DEF). The VSS current of the banks'
  south rows, where their SRAMs are, then comes from 21 um away. r64 added
  a pitch of 21.5 um to r63, which puts all seven pairs over the pins.

Results
-------

::

                                    r62        r63        r64
  M8 and M9 straps per net, 50 um   3          5          5
  bank grid M6 pitch                21.6 um    21.6 um    21.5 um
  VDD top (own cells), %            2.40 (2.09) 2.10 (1.24) 2.09 (1.34)
  VSS top (own cells), %            4.63 (2.30) 4.45 (1.22) 2.15 (1.35)
  VDD sum at 1.25 times, %          3.05       2.67       2.66
  VSS sum at 1.25 times, %          5.84       5.61       2.73
  flow setup, slow corner           +10.6 ps   +12.0 ps   -27.8 ps
  flow hold, fast corner            +10.6 ps   +11.1 ps   +11.2 ps
  router markers                    0          0          0
  full-load power                   92.66 mW   92.73 mW   92.78 mW

The shorter M7 spans took 0.3 points off the VDD drop at the banks and
about 1 point off the top's own cells, and the missing vias were the VSS
asymmetry: with both changes the
rails drop alike, and the sum at the bank cells is under the 3% of the
statement of work on both. The top's share is still 2.1% against 1.2%. Its
largest part now lies along the bank's M5 straps between the top's M6
straps, 21.5 um apart over the banks because the top's buses cross the
banks on M6.

r64's grid moved the M6 tracks over the banks, and its route came out
27.8 ps short at the slow corner, on paths from bank 3's response port
through the response merge into ``u_rsp1.out_rsp_q`` and into the request
registers of ``u_intake1``::

  gen_bank[3].u_bank/rsp_port (bank)                 431.5  695.7
  u_rsp1.gen_column[0].u_merge._066_/Y (AO221x1)       30.1 1025.7
  u_rsp1.out_rsp_q[61]$_DFFE_PP_/D (SDFHx1)             0.1 1231.0
  slack (VIOLATED)                                          -27.8

A third trial, r65, kept the pitch of 21.6 um and centred the seven pairs on
the M5 pins (offset 0.618), so that each end strap overlaps them by 0.23 um.
It was stopped after its floorplan: the grid tool leaves out the vias of a
strap that lies partly off a pin, and the northmost VDD strap lost all 16
while the south banks' southmost VSS strap still had 8. At 21.6 um the pairs
do not fit over the pins, so the pitch over the banks must be shorter.

What was not done
-----------------

- Neither layout went through sign-off, whose IR-drop check feeds the grid
  at every M9 strap and not at the bumps.
- r64's timing was not closed, and no third grid change (denser M6 over the
  banks, which the top's buses need) was tried.
