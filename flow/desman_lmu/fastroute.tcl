# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep Metal2 for pin access: the detailed route of t16 failed on Metal2
# shorts and spacing where global routing had used 64% of it, with Metal4
# at 45% and Metal5 at 15%. Reserve 40% of Metal2 and 30% of Metal3, so
# that long wires go to Metal4 and Metal5, and 10% and 15% of those.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.15
