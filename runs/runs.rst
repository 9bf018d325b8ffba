Runs
====

Each row is one run of the flow at full size. WNS, TNS and hold are at the
stage reached, read from the stage report (slow corner for setup, the worse
corner for hold). Layout figures come from the build folder of the run named.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2, cells)
   * - r01_eight_banks
     - 8 banks, no inferred gates
     - clock tree, trial global route
     - 214,546 synthesized
     - -49.1
     - -6,545
     - +1.4
     - 546 tracks
     - not run
     - 30,994
   * - r02_trial_synthesis
     - 8 and 4 banks, inferred gates
     - synthesis
     - 172,987 (8), 94,804 (4)
     - 
     - 
     - 
     - 
     - 
     - 
   * - r03_four_banks
     - 4 banks, inferred gates, commit 2e5578e
     - clock tree
     - 95,301 synthesized, 108,782 placed
     - -41.4
     - -125.0
     - +10.0
     - not run
     - not run
     - 34,476 at synthesis

r01: the eight-bank design placed at -26.6 ps and reached -49.1 ps after the
clock tree with 14,706 hold buffers, but at 214,546 cells it is twice the
planned size and past what sign-off fits on one level, so the bank count
went to four (doc/spec.rst, size section).

r02: inferred clock gates removed the enable multiplexers of the wide
register groups, 210,164 to 172,987 cells at eight banks.

r03: four banks on a 296.2 x 199.8 um core at 62.4% starting utilization,
64.2% placed. Placement WNS was -69.6 ps; after the clock tree and repair
-41.4 ps at SS with hold met at both corners. Every port register lies within
30 ps of its clock's mean arrival (clk mean 440 ps at SS). Routing was not
started in this session.
