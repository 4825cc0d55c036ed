# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The spine is short of routing: a global route of t13's tree with 30% of
# every layer reserved had not settled its overflow after 27 rounds. Keep
# 30% of Metal2, where the pins are reached and crowding slows detailed
# routing most, and 15% of the layers above.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3-$::env(MAX_ROUTING_LAYER) 0.15
