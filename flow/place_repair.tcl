# SETUP REPAIR
# The stock flow repairs only slew and load before the clock tree. Setup is
# repaired here as well, so that the placed timing shows what the RTL leaves.
# Hold waits for the tree. The barred cells are not kept in the database, so
# they are named again before the repair.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
