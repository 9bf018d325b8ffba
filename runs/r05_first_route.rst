r05 First detailed route
========================

Same RTL and synthesis as r04 (commit 2e5578e), taken from global route
through detailed routing with 8 threads. Setup at global route was +1.1 ps at
SS and hold +10.0 ps at FF; the router ended with 23 markers after seven
rounds::

  [INFO DRT-0199]   Number of violations = 23.
  [WARNING DRT-9910] 23 violations are left after 7 rounds; this layout does not close.

==========================  =====
marker                      count
==========================  =====
Metal Spacing               15
Short                       6
Lef58SpacingEndOfLine       2
==========================  =====

Most spacing markers lie between macros that touch: the log macro of each
row against the first bank's tag or data macro, and the two data macros that
stand back to back in a pair. Their edge obstructions on M1 to M4 are closer
than the spacing rule allows, which no routing can mend. The shorts and the
end-of-line markers are three signal nets beside the check and tag macros of
banks 0, 1 and 2 that touch VSS and the macros' obstructions. The stage
report then stopped, because extraction refuses a layout with shorts::

  [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

Fix for r06: the floorplan leaves a gap of at least 1 um, snapped to the M5
track, after each row's log macros and between the two data macros of a
pair. The shorts beside the check and tag macros were not diagnosed further
and are watched in r06.
