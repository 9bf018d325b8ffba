r10 Scan tree drive and scan port buffers, whole sign-off
=========================================================

RTL of ``3b950b3`` (frozen). The scan_en and test_mode trees drive their
upper levels with BUFx12f and eight loads, and each scan port has a port
buffer. The flow reached GDS with no router marker. The whole sign-off run
(``signoff run signoff/windlass.toml --record``) was made on this layout.

=====================  ==================================================
item                   r10
=====================  ==================================================
synthesized cells      96,302, 14,631 um2, 5.1% SLVT
final cells            128,272 besides fill and taps, 12,801 hold buffers
core                   294.2 x 197.6 um, 62.4% at the start, 64.4% placed
die                    298.5 x 202.0 um, 0.0603 mm2
setup WNS, func        +11.3 ps SS, +150.4 ps TT, +210.5 ps FF, TNS 0
hold WNS, func         +13.7 ps SS, +10.3 ps TT, +6.6 ps FF
setup WNS, shift       +617 ps SS
hold WNS, shift        +13.7 ps SS, +6.6 ps FF
clock insertion, SS    clk 389.5 to 469.7 ps (mean 440.9), hclk 152.0 to 153.8 ps
                       (stage report, extracted)
port registers, SS     all within 25.1 ps of the clock's mean arrival
=====================  ==================================================

Sign-off results that fail on r10 itself:

- electrical: ``scan_in[28:31]`` met their first flop without a port buffer.
  Timing repair had removed those four buffers, which r11 keeps.
- rtl: 546 registers of the push buffers, miss buffers and memory port could
  not be paired with the RTL, while the equivalence checker proves the
  netlist equal to the RTL. They are now listed as re-encoded by synthesis.
- mutants: the run used a testbench in the middle of its changes and caught
  29 of 30; the finished testbench catches all 30 and 20 of 20.

DRC, LVS, routing, parasitics, slack in both modes at all three corners,
corners, crossings, structure, equivalence, gate-level runs, power and IR drop
passed. The rows of signoff/pending that only these passes contradicted were
removed.
