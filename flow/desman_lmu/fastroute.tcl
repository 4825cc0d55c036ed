# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The spine is short of vertical tracks where the buses cross the middle
# of the die: with 30% of Metal2 and 15% of Metal4 reserved, t14 still
# overflowed by about 95 tracks a cut between y 1,000 and 1,200 um after
# 20 rounds. Keep 20% of Metal2, where the pins are reached, 10% of Metal4
# and 15% of the horizontal layers.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.15
