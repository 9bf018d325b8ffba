r11 Scan port buffers kept, final whole sign-off
================================================

RTL of ``3b950b3`` (frozen), flow, constraints and sign-off configuration of
commit 2e36575. The scan port buffers and gates are kept through timing
repair, and the shift-mode crossing exception names the receiving registers
of each clock. The flow reached GDS with no router marker.

=====================  ==================================================
item                   r11
=====================  ==================================================
synthesized cells      96,302, 14,631 um2, 5.1% SLVT
placed cells           117,252 besides fill and taps
final cells            128,176 besides fill and taps, 12,948 hold buffers,
                       4.8% SLVT
core                   294.2 x 197.6 um, 62.4% at the start, 64.4% placed
die                    298.5 x 202.0 um, 0.0603 mm2, 1.48 to 1
placed WNS at SS       +27.0 ps, TNS 0 (stage report, placement estimate)
clock insertion, SS    clk mean 441.0 ps, 394.7 to 464.5 ps (69.8 ps
                       apart); hclk mean 151.3 ps, 150.4 to 152.0 ps
clock insertion, FF    clk mean 237.6 ps, 210.5 to 264.1 ps; hclk 77.2 ps
port registers         all within 30 ps of their clock's mean at SS and FF
macro clock lead       34.4 to 48.7 ps before their units' flops at SS
hold buffers           12,948, added by the flow's hold repair
=====================  ==================================================

Clock figures are from the flow's final stage report on the extracted
layout.

The whole sign-off run (``signoff run signoff/windlass.toml --record``) on
this layout ended::

  SIGNOFF OPEN windlass (not signed off): 27 passed; open: goals; not
  applicable: frozen, antenna, rebuilt, levels, faults, record

  OPEN  goals  fail bench_atomics_per_kcycle: 959 (at least 1950)

=====  ======  ============  ===========
mode   corner  setup (ps)    hold (ps)
=====  ======  ============  ===========
func   SS      +28.1         +19.2
func   TT      +156.6        +14.9
func   FF      +216.4        +7.7
shift  SS      +630.8        +19.2
shift  FF      +770.8        +7.7
=====  ======  ============  ===========

TNS is 0 in every mode and corner. DRC (126 of 630 windows, no class beyond
a stock block), LVS, routing, parasitics, electrical,
clocks, crossings, structure, rtl (1,589 of 73,485 compare points rest on
random cycles), equivalence, gate-level runs with BIST, coverage (99.6% of
lines, 99.0% of branches), mutants (30 of 30, 20 of 20), power (63.0 mW),
IR drop, sdc, constrained and exceptions passed. The only open item is the
throughput goal, which four banks cannot reach.

The own checks on the same layout: equivalence, four-state netlist and scan
shift pass, IR drop 2.06% and 2.16%, standard-cell power 44.85 mW at full
load with idle 22.8% and quarter load 71.1%, both over target.
