r09 Reset bypass from kit cells
===============================

The reset synchronizers' test bypass is an instantiated AO22 and inverter,
kept by synthesis. The port bits that the interface fixes are listed in the
sign-off configuration. Synthesis gives 96,302 cells (5.1% SLVT, 14,631 um2); the final
layout holds 129,046 cells besides fill and taps, 13,426 of them hold buffers.

Timing from the sign-off run on r09, which was stopped after its gate-level
runs to start r10, with extracted parasitics:

=====  ======  ============  ===========
mode   corner  setup (ps)    hold (ps)
=====  ======  ============  ===========
func   SS      +18.9         +17.8
func   TT      +160.1        +13.8
func   FF      +214.8        +9.8
shift  SS      +633.9        +17.8
shift  FF      +759.7        +9.8
=====  ======  ============  ===========

The flow's own stage report had read hold at -36.2 ps and setup at +88.4 ps
on the same layout, because it extracted once without naming a corner. With
the extraction read into each corner, it gives setup +24.5 ps and hold
+17.0 ps slow, +9.5 ps fast, near the sign-off figures. The hold figures in
the r07 record came from the old report and were wrong in the same way.

Sign-off passed structure, crossings, parasitics, slack, corners, LVS, grid,
placement and equivalence. Electrical failed on two counts, which r10 fixes
in the scan stitching:

- 23 pins of the upper ``scan_en`` tree levels had up to 428 ps of slew
  against the kit's 320 ps, since every level used BUFx4f with 16 loads.
- 36 scan ports met logic without a buffer: ``scan_out`` came straight from
  the new AND gate, and four ``scan_in`` nets went straight to a flop.
