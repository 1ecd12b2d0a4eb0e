# Top global routing layers

# Leave the M7 buses over the partitions most of their tracks, since they run straight
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M6 0.25
set_global_routing_layer_adjustment M7 0.1
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
