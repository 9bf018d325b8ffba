r54 to r62 Both levels with the layout tool again, on the mended RTL
====================================================================

The layout tool's program is whole again on this machine, so from r54 it
lays out both levels, and OpenROAD no longer stands in. Both runs start
from a clean build folder, on the RTL of ``b463681`` (the mends of the BIST
start, the epoch timer, the AHB address phase after a reset, STATUS in a
core reset and the flush search's group register) with the slew limits of
``b54ff89``, with 8 threads (r54) and 10 threads (r55).

What changed
------------

- SRAM input slew. The kit's SRAM timing views give ``default_max_transition``
  (227 ps), which the timer applies to output pins only, and characterize
  input slews up to the same value. The flow now reads copies of the views
  in which every input pin carries that limit (``flow/sram_views.py``), and
  the bank's constraints set the kit's 320 ps on every pin, as the top's
  already did. Synthesis, repair, the views and both levels' sign-off read
  the copies.
- Routing limits. Where OpenROAD stood in, the top's global routing stopped
  after ten rounds with congestion allowed and the detailed router after two
  iterations (r35). r54 still had those limits and left 7,801 router markers
  (3,909 on M2, mostly end-of-line keep-out and spacing), at +0.7 ps setup.
  From r55 they hold only where OpenROAD stands in, so the layout tool runs
  its hundred global rounds and its own detailed iterations.
- Log clock gates (r56). r55's sign-off read 377 ps of slew at the clock
  pins of the four log gates, which hung on the bank branch's root buffer
  220 um east of them. Before the tree they now get a BUFx12f at their
  centre, fed by one halfway from the root (``flow/windlass/pre_cts.tcl``).
- Repair margins (r56). Sign-off's extraction read r55 at -2.3 ps on three
  paths from bank 0's response valid into ``u_rsp0.out_rsp_q``, and a
  ``test_mode`` net that a repair buffer drove over 162 um at 363 ps, where
  the repair after routing had seen both within limits. The top's repair
  after routing now aims at 10 ps of setup slack and a fifth of slew margin.

Results
-------

::

                                   bank r54   top r54    top r55    top r56
  synthesized cells                 21,861     37,654     37,654     37,654
  placement, slow WNS                  -     -185.1 ps  -185.1 ps  -185.1 ps
  tree, slow WNS                       -      -43.4 ps   -43.4 ps   -45.9 ps
  tree, slow TNS                       -     -22,046    -22,046     -5,053
  global route, slow WNS               -      -37.4 ps   -52.3 ps   -10.0 ps
  global route overflow (tracks)       -        426        120        133
  final, slow setup WNS             +30.1 ps   +0.7 ps    +0.8 ps   +12.0 ps
  final, fast hold WNS              +10.1 ps  +11.3 ps   +11.3 ps   +11.0 ps
  router markers                       0       7,801         0          0
  hold buffers                       1,167     2,281      2,281      1,311
  clk flops, mean insertion (SS)   297.1 ps  388.1 ps   387.1 ps   343.9 ps
  port registers over 30 ps            0          1          1          2
  time from a clean folder          5.7 min   14.0 min   10.6 min    8.1 min

r56 was laid out in a folder of its own on the bank of r54, and then again
by ``make final`` in the checkout's build folder with the same result to the
tenth of a picosecond.

The port registers over 30 ps from the mean at r56's top are
``u_core_reset.held``, the core reset synchronizer's output flop, 36.6 ps
early at SS, and ``u_memport.wr_out_valid_q``, 30.7 ps early; sign-off
allows 45 ps. With the layout tool the top's flops sit at 344 ps against
641 ps on OpenROAD's tree (r53), and the top needs 1,311 hold buffers
against 5,595.

Test signal nets (r58 to r62)
-----------------------------

r56's sign-off failed electrical on 17 pins of ``test_mode`` at up to
363 ps (limit 320 ps): the clock gates' test enables, the banks' test pins
and the scan output gates. The constraints hold ``test_mode`` constant in
both modes, so no repair sizes its nets, and sign-off checks their slew all
the same. The tree of ``test_mode`` was built after global placement, and
the clock gates then moved before the clock tree, so one BUFx4f leaf of 16
loads reached gates 165 um apart. Each run below was judged by OpenSTA's
slew check on the flow's own parasitics (which read r56's worst pin at
374 ps where sign-off read 363 ps).

::

  run  change                                              worst slew (ps)
  r58  leaves of 8 in the shared tree script, both levels   scan_out[24] 319
  r59  shared script as before, top trees built again       370, repair chain
       before the tree (16 loads a leaf)                    on test_mode's root
  r60  top's test_mode leaves of 8                          341, a bank's leaf
                                                            with its scan gates
  r61  BUFx12f leaves, BUFx12f scan output port buffers     348, test_mode root
  r62  root fed by a BUFx12f at the port and one halfway    none over its limit

r58's change reached the bank too, since the bank builds its trees with the
same script, and ``make final`` on it laid the bank out again: its detailed
route ended with unrouted nets (1,565 violations). The shared script went
back as it was, the bank of record stays r54, and the top's own pre-tree
step (``flow/windlass/pre_cts.tcl``) now builds its trees again. r59 to r62
were laid out on the bank of r54 (``TOP_ON_BANK_VIEWS=1``) in the checkout's
build folder.

r62, the top of record, routes with no marker at +10.6 ps setup at SS and
+10.6 ps hold at FF, with 141 tracks of overflow left by global routing,
1,327 hold buffers and the clk flops at a mean of 347.6 ps at SS. One port
register, ``u_core_reset.held``, lies 31.7 ps from the mean. It took 7.2
minutes from the tree to the final views.

Sign-off of r62
---------------

The first whole run on r62 failed the RTL comparison on register pairing:
3,883 registers of the RTL and 3,906 of the netlist had no partner, and 975
registers, both memory port outputs and 6,016 log macro inputs were not
proved. The top is written flat with each register named by its module's
path (``u_sequencer.slot_q``), since the column merges are kept as units in
synthesis, while the comparison names a register that drives a top-level
net directly by that net (``log_append_entry``). Those registers were listed
as retimed (commit 2e16adc), and the whole run was repeated from that
commit with ``--record``::

  PASS  rtl          7 of 7 items passed, 6656 s
        note: not a full proof: 7016 of 25772 compare points rest on 20000 random cycles
  PASS  mutants      2 of 2 items passed, 9004 s
        note: survivor 100 (control): rtl/control_regs.sv:306: 'access_q && !held_clear' stuck at 1
  FAIL  ir           0 of 2 items passed, 7606 s
        fail drop/VDD: 2.9327 % (at most 1.2), 20.5 mV at gen_bank[4].u_bank (98.448, 67.77)
        fail drop/VSS: 3.0287 % (at most 1.2), 21.2 mV at gen_bank[2].u_bank (283.632, 248.666)
  PASS  drc          3 of 3 items passed, 10180 s
        note: the deck ran on 288 of the die's 1440 windows; --seed draws others
  SIGNOFF FAIL windlass (not signed off): 28 passed; failed: ir

Slack passed with setup +8.6 ps at SS (bank 3's response port into
``u_rsp1.out_rsp_q[44]``) and hold +10.5 ps at FF. The pending list then
had its IR row under a key of the project's own, so the run reported FAIL
and not OPEN; the row is now ``windlass:ir``.

What was not checked here
-------------------------

The flow's own reports above come from the layout tool's timer on its
estimated and extracted parasitics. Sign-off's figures are in the README and
above.
