# ROUTING RESOURCES
# The stock flow keeps back a quarter of every layer. Over the macros only M6
# runs east-west, and M6 and M7 carry no cell pins, so less is kept back on
# them. Set before global routing alone, since the placer reads these too.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
