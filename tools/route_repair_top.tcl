# REPAIR AFTER DETAILED ROUTING, TOP LEVEL
# As route_repair.tcl, with margins: sign-off's extraction read the top of
# r55 up to 3 ps slower, and 57 ps more slew on a long net, than this
# repair's own.
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin 10 -hold_margin 5 -design_args [list -slew_margin 20] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
