Runs
====

Each row is one run of the flow at full size. Setup figures are at the slow
corner, hold at the fast corner, both at the last stage reached. The records
beside this file give cause, fix and figures for each run that decided
something.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow (tracks)
     - DRC
     - cell area (um2)
   * - r01
     - 8 banks
     - clock tree, trial global route
     - 214,546
     - -49.1
     - -6,545
     - +16.5
     - 443 after repair
     - not run
     - 30,994
   * - r02
     - 4 banks
     - synthesis
     - 94,804
     - -152.5 (estimate)
     -
     -
     -
     -
     - 15,122
   * - r03
     - 4 banks, commit 2e5578e
     - global route
     - 95,301 synthesized
     - +1.6 after repair
     -
     - +10.0
     - 903
     - not run
     - 15,127
   * - r04
     - as r03
     - global route
     - as r03
     - +1.1
     - 0
     - +10.0
     - 11, with free tracks
     - not run
     - as r03

   * - r05
     - as r03
     - detailed route
     - as r03
     - +1.1 at global route
     - 0
     - +10.0
     - 11, with free tracks
     - 23 router markers
     - as r03
   * - r06
     - as r03
     - detailed route
     - as r03
     - +7.7 at global route
     - 0
     - +10.1
     - 3, with free tracks
     - 12 router markers
     - as r03

   * - r07
     - as r03
     - GDS
     - as r03
     - +22.4
     - 0
     - see r09
     - 0
     - 0 router markers
     - as r03
   * - r08
     - as r03
     - GDS, sign-off in part
     - as r03
     - as r09
     - 0
     - as r09
     - 0
     - 0 router markers
     - as r03
   * - r09
     - commit 3b950b3
     - GDS, sign-off in part
     - 96,302 synthesized, 129,046 final
     - +18.9 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 0
     - 0 router markers
     - 14,631 synthesized
   * - r10
     - commit 3b950b3 (frozen)
     - GDS, whole sign-off
     - 96,302 synthesized, 128,272 final
     - +11.3 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0 router markers, DRC pass
     - 14,631 synthesized
   * - r11
     - commit 3b950b3 (frozen)
     - GDS, whole sign-off
     - 96,302 synthesized, 128,176 final
     - +28.1 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0 router markers
     - 14,631 synthesized
   * - r12 (bank)
     - bank of 3b950b3, scan ports added
     - global route
     - 18,092 synthesized, 23,747 at global route
     - -132.9
     - -30,454
     - +1.9
     - 17, with free tracks
     - not run
     - 2,811 synthesized
   * - r13 (bank)
     - commit d83d72c
     - GDS, slack and electrical
     - 18,862 synthesized, 24,143 final
     - +5.8 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 43, with free tracks
     - 0 router markers
     - 3,022 synthesized
   * - r14 (bank)
     - commit 8498b8c
     - GDS, whole sign-off
     - 19,025 synthesized, 24,594 final
     - +8.9 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 47, with free tracks
     - 0 router markers, DRC pass
     - 3,058 synthesized
   * - r15 (bank)
     - commit 2a12ee9
     - GDS
     - 19,796 synthesized, 25,681 final
     - +29.9
     - 0
     - +5.9
     - 10, with free tracks
     - 0 router markers
     - 3,254 synthesized
   * - r16 (bank)
     - commit 323e043
     - GDS, whole sign-off
     - 20,455 synthesized, 26,759 final
     - +26.5 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 4, with free tracks
     - 0 router markers, DRC pass
     - 3,354 synthesized
   * - r20
     - commit d83d72c
     - global route
     - 33,141 synthesized (top)
     - -146.7 after the tree
     - -24,285
     - +8.0
     - 144,260
     - not run
     - 5,333 synthesized (top)
   * - r21
     - as r20
     - global route, stopped
     - as r20
     - -270.0 placed
     - -149,903
     - +16.6
     - 1,190,055 at the start
     - not run
     - as r20
   * - r22 to r24
     - as r20
     - global route
     - as r20
     - see r22
     -
     -
     - 7,438 to 341,806
     - not run
     - as r20
   * - r25, r26
     - as r20
     - global route
     - 33,141 synthesized, 63,603 at global route (top)
     - -82.3
     - -4,346
     - +11.1
     - 2,244, with free tracks
     - not run
     - 5,333 synthesized (top)
   * - r27
     - as r20
     - GDS, slack and electrical
     - 63,610 final (top)
     - -13.7 (sign-off)
     - -497
     - +9.6 (sign-off)
     - as r26
     - 0 router markers
     - 5,333 synthesized (top)
   * - r28
     - as r20
     - GDS, slack and electrical
     - 64,232 final (top)
     - -8.2 (sign-off)
     - -60
     - +11.3 (sign-off)
     - 2,421, with free tracks
     - 0 router markers
     - 5,333 synthesized (top)
   * - r29
     - as r20
     - detailed route, stopped
     - as r28
     - -129.6 at global route
     - -35,501
     - +1.8
     - 2,423, with free tracks
     - 249 at the stop
     - 5,333 synthesized (top)
   * - r17 (bank)
     - commit d8b6e0d (frozen)
     - GDS, views, whole sign-off
     - 21,883 synthesized, 27,985 final
     - +19.0
     - 0
     - +10.0
     - not recorded
     - 0 router markers
     - 3,559 synthesized
   * - r30
     - commit d8b6e0d (frozen)
     - global route, stopped (GRT-0232)
     - 34,191 synthesized (top)
     - -130.0 at the clock tree
     - -463
     - +10.2
     - 2,137, then 68,201 after repair
     - not reached
     - 5,775 synthesized (top)
   * - r31 (bank)
     - commit d8b6e0d (frozen)
     - global route, stopped after 46 minutes (OpenROAD)
     - 21,883 synthesized
     - -81.0 at the clock tree
     - -1,988
     - +9.9
     - not reached
     - not reached
     - 3,559 synthesized
   * - r32
     - commit d8b6e0d (frozen)
     - placement (OpenROAD, on r17's bank)
     - 34,191 synthesized (top)
     - -265.7
     - -223,352
     - +10.7 (slow corner)
     - not reached
     - not reached
     - 5,775 synthesized (top)
   * - r33
     - as r32
     - clock tree, stopped in setup repair
     - as r32
     - -393.6 during repair
     -
     -
     - not reached
     - not reached
     - as r32
   * - r34
     - as r32
     - clock tree, hold repair alone
     - as r32, with 14,571 hold buffers
     - -447.1
     - -717,554
     - +8.4
     - not reached
     - not reached
     - as r32
   * - r35
     - as r32
     - GDS (detailed route stopped after two iterations)
     - r34's, 233,803 in the final layout with fill
     - -896.7
     - -1,654,710
     - -146.8
     - 19,324 after ten rounds
     - 51,777 router violations
     - as r32
   * - r36 (bank)
     - as r31
     - global route, stopped after 20 rounds
     - as r31
     - as r31
     - as r31
     - as r31
     - 6,342 at round 20
     - not reached
     - as r31
   * - r37
     - as r32
     - placement, stopped (DPL-0036)
     - as r32
     - -789.2 before repair
     - -638,049
     -
     - not reached
     - not reached
     - as r32
   * - r39
     - as r32, synthesized for OpenROAD at high effort
     - global route, not taken further
     - 34,064 synthesized, 11,380 hold buffers at the tree
     - -885.3 (placement -127.6, tree -424.6)
     - -795,411
     - -188.8
     - 7,197 after ten rounds
     - not reached
     - 5,763 synthesized
   * - r40
     - as r39
     - global route, not taken further
     - as r39, 3,907 hold buffers at the tree
     - -1056.4 (tree -420.9)
     - -560,812
     - -163.2
     - 6,575 after ten rounds
     - not reached
     - as r39
   * - r41 (bank)
     - as r31, synthesized for OpenROAD at high effort
     - clock tree and views from it, as in CI
     - 21,601 synthesized, 2,564 hold buffers at the tree
     - -39.4 at the clock tree (placement +2.3)
     - -183
     - +9.3
     - not reached
     - not reached
     - 3,548 synthesized
   * - r42
     - as r39, at most 32 bits behind a clock gate
     - global route, not taken further
     - 33,249 synthesized, 4,808 hold buffers at the tree
     - -747.7 (placement -51.8, tree -311.8)
     - -635,378
     - -104.6
     - 16,198 after ten rounds
     - not reached
     - 5,454 synthesized
   * - r43, r44
     - r40's and r42's trees
     - global route, 40 rounds asked, stopped after round 19
     - as r40, r42
     - not reported
     -
     -
     - 5,370 and 8,481 at round 20 (router's reports)
     - not reached
     - as r40, r42
   * - r45
     - as r42, clock gates shifted for port registers
     - global route, not taken further
     - as r42, 5,129 hold buffers at the tree
     - -737.2 (tree -315.5)
     - -673,458
     - -92.4
     - 16,022 after ten rounds
     - not reached
     - as r42
   * - r46
     - as r45, placed at a density of 0.50
     - global route, not taken further
     - as r42, 8,602 hold buffers at the tree
     - -950.9 (placement -70.5, tree -479.1)
     - -614,587
     - -119.4
     - 10,222 after ten rounds
     - not reached
     - as r42
   * - r47
     - r45's route, repaired and routed again (trial)
     - global route, not taken further
     - as r45, 390 buffers added
     - -977.0
     - -576,173
     - -111.3
     - 13,679 after ten rounds
     - not reached
     - as r42
   * - r49
     - commit 938d24e (column merges, function of d8b6e0d)
     - global route, not taken further
     - 37,618 synthesized (top), 6,606 hold buffers at the tree
     - -465.5 (placement -241.3, tree -318.5)
     - -496,492
     - -48.9
     - 245 after ten rounds
     - not reached
     - 5,702 synthesized
   * - r50
     - as r49, repaired on the route and routed again
     - global route, not taken further
     - as r49, 297 buffers added
     - -523.0
     - -454,662
     - -83.3
     - 237 after ten rounds
     - not reached
     - as r49
   * - r52
     - as r50, with a slew limit on the whole design (trial)
     - global route, stopped in design repair
     - as r49
     -
     -
     -
     - 245 before repair
     - not reached
     - as r49
   * - r51
     - commit 4276799 (take after the merges), reverted
     - clock tree, stopped
     - 38,025 synthesized (top)
     - -399.8 (placement -168.4)
     - -276,972
     - +9.5
     - not reached
     - not reached
     - as r49
   * - r53
     - as r50, with a slew limit on every pin, sized macro clock gates and clocks on M4 to M7
     - global route, not taken further
     - 37,788 synthesized (top), 5,595 hold buffers at the tree
     - -318.8 (placement -238.3, tree -346.9)
     - -307,113
     - -81.7
     - 337 after ten rounds
     - not reached
     - 5,718 synthesized
   * - r54
     - b463681 (mends of the BIST start, epoch timer, AHB reset release, STATUS and flush search; SRAM input slew limit), both levels with the layout tool again
     - bank and top to GDS
     - bank 21,861, top 37,654 synthesized; top 2,281 hold buffers
     - bank +30.1, top +0.7
     - 0
     - bank +10.1, top +11.3
     - top 426 after ten rounds
     - bank 0, top 7,801 router markers
     - not read
   * - r55
     - as r54, the top routed with the stock limits
     - top to GDS
     - as r54
     - +0.8 (tree -43.4)
     - 0
     - +11.3
     - 120 after the hundred rounds
     - 0
     - not read
   * - r56
     - as r55, the log gates buffered from the bank branch's root, margins in the repair after routing
     - top to GDS (rebuilt identically in the checkout's build folder)
     - 37,654 synthesized, 1,311 hold buffers
     - +12.0 (tree -45.9)
     - 0
     - +11.0
     - 133 after the hundred rounds
     - 0
     - not read
   * - r58
     - as r56, test trees with leaves of 8 in the shared script
     - top to GDS in its own folder; in the checkout the bank's route failed
     - as r56
     - +11.1
     - 0
     - +11.0
     - not read
     - 0 (bank: unrouted nets)
     - not read
   * - r59 to r61
     - shared test tree script as before, the top's trees built again before its tree, then its leaves and scan port buffers
     - top to GDS on the bank of r54
     - as r56
     - +10.9, +10.6, +10.1
     - 0
     - +10.4, +10.6, +10.6
     - not read
     - 0
     - not read
   * - r62
     - as r61, test_mode's root fed from the port
     - top to GDS on the bank of r54
     - 37,654 synthesized, 1,327 hold buffers
     - +10.6 (tree -6.7)
     - 0
     - +10.6
     - 141 after the hundred rounds
     - 0
     - not read
   * - r63
     - as r62, two more M8 and M9 straps of each net between the bump groups (8 threads)
     - top to GDS on the bank of r54, in a folder of its own
     - 37,654 synthesized
     - +12.0
     - 0
     - +11.1
     - not read
     - 0
     - not read
   * - r64
     - as r63, the M6 straps over the banks at 21.5 um
     - top to GDS on the bank of r54, in a folder of its own
     - 37,654 synthesized
     - -27.8
     - -5,418
     - +11.2
     - not read
     - 0
     - not read

r01 showed that eight banks are twice the planned size and past what sign-off
fits on one level, so the bank count went to four (r02). r03 and r04 tried
two arrangements of the four-bank macro rows. r05 and r06 are the first detailed routes: touching macros left spacing
faults and shorts, and r06's gaps between macro columns halved them. r07 was the first
route with no marker. r08 made the final netlist readable and fixed shift
timing, r09 the reset crossings and the flow's own timing report. r10
fixed the scan tree's slew and r11 kept the scan port buffers; the RTL was
frozen at commit 3b950b3 from r10 on.
From r12 on, runs marked (bank) are of the level ``bank`` alone, in
``build/bank``. r12 settled the bank's outline and its routing on M2 to M5,
and r13 took the bank's new interface to GDS with timing met. r16 passed
every sign-off check of the bank but the mutants, which the bench leaves
open.
From r20 on, runs without a mark are of the top level ``windlass``, in
``build/windlass``, on the bank's views; their cells and area count the top's
own. r20 showed that a spine of 25 um does not carry the banks' buses,
r21 that the memory port must not be held in the east strip, r22 to r24
set the spine at 49 um, and r25 and r26 reached global route with free
tracks on every edge once the tool's crosstalk cures were off. r27 routed
r26 with no router marker, and r28 moved the east pins to the spine's height
for the memory port's fill inputs. r29's route was stopped unfinished.

The RTL of the eight-bank design is frozen at commit d8b6e0d. The runs up to
r28 set it: the bank's input landing (bank synthesis, -189 ps into the queue
select), the throughput changes that took the workload from 1809 to 1978
atomics per 1000 cycles (``make slots``), and the command registers' gate
that the flat four-state check found unsettled after power-up. Later RTL
changes need a reason from a report, a review or a failing test. r17 took
the bank to GDS on the frozen RTL. r30, the top on the frozen RTL, stopped in
global routing when timing repair raised the overflow from 2,137 to 68,201
tracks.

After r30 the layout tool's program on this machine was lost, and OpenROAD
stands in for it from r31 on. r31 laid out the bank and r32 to r34 the top on
r17's bank. Neither reproduced the frozen layouts: the bank's tree ended 81
ps short and its global route did not end, and the top's tree ended 447 ps
short, mostly at clock-gate enables that the tree clocks early. The bank of
record stays r17.

r35 routed r34 with OpenROAD after the tree's wire rules were taken off and
the top given a global routing step of its own. It is the only routed top on
the frozen RTL, far from clean: the hand-off and the release come from it,
not signed off. r36 showed that the bank still does not route globally with
the stand-in, and r37 that holding the east units to the east strip costs
far more than it saves, as r21 had found.

r39 synthesized the top for OpenROAD's wires and trees at high effort, and
laid the grid's M7 over the banks at the core's pitch. Placement missed by
half as much as r32's, and global routing overflowed by 7,197 tracks
against 19,324, but timing at global routing stayed near -0.9 ns, so it was
not routed further. r38 found why OpenROAD's tree put the top's flops so
deep, and gave the bank gates a branch of their own before the tree; on
r39's placement (r40) that took the flops' mean from 874 to 628 ps and the
hold buffers from 11,380 to 3,907, but timing at global routing did not
improve, because of the nets and clocks detoured around the congestion.
r41 took the bank the same way as CI does, synthesized for OpenROAD, through
its tree: it meets timing at placement and ends the tree 39.4 ps short,
against r31's 81.0 ps.

r42 synthesized the top with at most 32 bits behind a clock gate, in place
of the four to six that synthesis chose by itself: 426 gates against 1,706
and 2,462 clock nets against 7,645, and the tree ends at -311.8 ps against
-420.9 ps with the total miss nearly halved. r45 then moved each gate with
its port registers, so that the tree keeps all but five of them within the
port skew limit. Global routing stays the limit: more rounds (r43, r44) cut
the overflow by a third every ten rounds at up to 12 minutes a round, and a
sparser placement (r46) cut it by a third but lengthened the tree and the
wires by more. Every run from r39 on loses 400 to 600 ps between the tree
and global routing, to nets and clocks detoured around the congestion
between bank columns 2 and 3, and repair on the route followed by a new
route (r47) only moved the detours (``runs/r42_top_gate_bits.rst``).

r49 changed the structure of the RTL after the freeze, for the first time,
and not its function: the memory port and the response arbiters gather
their selection column by column (commit 938d24e), and the netlist after
the clock tree is proven equal to the frozen RTL. The nets across the middle of bank column 2
fell from 2,859 to 1,739, and global routing overflows by 245 tracks
against 16,022 (``runs/r49_top_column_merge.rst``). Its worst paths at
global routing are long nets that no repair after the tree saw. r50
repaired design rules and setup on the route and routed again: the total
fell by a tenth, but the request broadcast to the banks, which no repair
buffers because the bank's pins carry no slew limit, ended at -523.0 ps.
r51 applied the write channel's take after the merges and gained nothing at
the tree, and was reverted.

r53 put the kit's slew limit on every pin in the constraints, so that the
request broadcast into the banks is buffered (-523.0 to -156.7 ps), sized
the SRAMs' clock gates for their 25 fF clock pins and every gate over 60 ps
of output slew after the tree, so that no SRAM gate enable fails, and kept
clock nets on M4 to M7 in global routing. Its global routing ends at
-318.8 ps and a total of -307,113 ps, a third below r50's, with 337 tracks
of overflow. The worst paths left are skew between the landing registers
near column 2 and the east strip, the fill wake taken from the memory
port's input, and hold at -81.7 ps (``runs/r53_top_slew_and_gates.rst``).

From r54 the layout tool lays out both levels again, on the RTL with the
mends of the BIST start, the epoch close timer, the AHB address phase after
a reset, STATUS during a core reset and the flush search's group register,
and with each SRAM input held to the 227 ps of its timing tables. The bank
reaches GDS in six minutes, and the top in about ten. r54 still had the
routing limits that OpenROAD had needed and left 7,801 router markers; r55
routes with the stock limits and no marker. Its sign-off found the log's
clock gates driven over 220 um from the bank branch's root and three paths
2.3 ps short, and r56 buffers those gates and keeps margins in the repair
after routing (``runs/r54_both_levels_layout_tool.rst``).

r56's sign-off then failed on ``test_mode`` nets, which the constraints hold
constant and no repair sizes. r58 to r62 rebuilt the top's test trees after
its clock gates move, with strong leaves and a fed root, and gave the scan
outputs strong port buffers. r62 is the top of record.

r63 and r64 found the causes of the top's IR drop over the banks: the M7
spans between M8 feeds, and at each south bank's edge an M6 strap with half
its vias (``runs/r63_top_grid.rst``). r64 took the VSS drop from 4.63% to
2.15% and missed setup by 27.8 ps, so neither grid is in the flow yet.
