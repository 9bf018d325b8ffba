# ROUTING RESOURCES
# The stock flow keeps back a quarter of every layer. East-west wiring crosses
# the bank rows on M6 alone and otherwise runs in the spine, so less is kept
# back on the horizontal layers, and least on M6 and M7, which carry no cell
# pins over the banks. Set before global routing alone, since the placer reads
# these too.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

# REPAIR AFTER GLOBAL ROUTING
# Skipped at the top. In r30 it raised the overflow from 2,137 to 68,201
# tracks and stopped the router, and in r33 the clock tree left about 3,900
# endpoints short, which repair on routed estimates cannot close.
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# CLOCK WIRE RULES
# The tree builder gives the root net of every gated clock a double-width
# rule. With hundreds of gated clocks the router then spent 100 overflow
# rounds a net before it dropped a rule (r31, 46 minutes without a route);
# the limits ask for no wider clock wires, so every rule is taken off here.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "global_route.tcl: non-default rules taken off $ndr_nets nets"
