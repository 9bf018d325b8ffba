# ROUTING RESOURCES
# The stock flow keeps back a quarter of every layer. The bank routes on M2
# to M5 alone, so less is kept back on M4 and M5, which carry the long wires
# between the macro pins, the channel and the spine-edge pins.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15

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
