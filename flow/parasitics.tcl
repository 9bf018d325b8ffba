source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/mm, while the tree is routed on M4
# to M7 and M5 has 19. With that price the tree's latency came out 440 ps
# before routing and 300 ps after, and the clock taps set on the first figure
# did not hold. Clock wires are priced as M5.
set_wire_rc -clock -layer M5
