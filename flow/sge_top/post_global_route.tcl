# After global routing

# Even out the partitions' clock branches on the global routes
source $::env(PROJECT_FLOW_DIR)/sge_top/clock.tcl
retune_block_clocks
global_connect

# Legalize what the retuning resized, since a delay buffer sized up in place can overlap its neighbour
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
