# Top global routing layers

# Leave the M7 buses over the partitions every track that the supply stacks leave, since they run straight
# With 10% held back, two or three of the return streams' and output lines' nets jogged through a partition,
# where the lower layers have no track, and global routing stopped (runs 120, 124 and 127), while detailed
# routing of the same results finished clean (runs 121 and 125).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M6 0.25
set_global_routing_layer_adjustment M7 0.0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
