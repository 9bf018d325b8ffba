# REPAIR AFTER DETAILED ROUTING
# Sourced by the flow after detailed routing. Hold repaired on the estimates
# of placement missed by up to 25 ps once extracted, and the stock flow has no
# repair after routing. repair_routed_timing extracts the routed design,
# repairs setup and hold, routes the changed nets again and undoes a round
# that loses.
set_propagated_clock [all_clocks]
repair_routed_timing -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)]
