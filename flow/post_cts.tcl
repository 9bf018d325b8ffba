source $::env(WINDLASS_ROOT)/flow/clock_taps.tcl

# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(WINDLASS_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
