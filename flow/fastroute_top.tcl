# Top global routing layers

# Leave the M7 buses over the partitions every track that the supply stacks leave, since they run straight,
# and hold back 15% below M7, where the bus cells' short hops to their partition pins run in the channels
# With 10% held back on M7 and 25% below, two or three of the return streams' and output lines' nets hopped
# through a partition's edge, where the lower layers have no track, and global routing stopped (runs 120, 124,
# 127 and 132), while detailed routing of the same results finished clean (runs 121 and 125).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M6 0.15
set_global_routing_layer_adjustment M7 0.0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
