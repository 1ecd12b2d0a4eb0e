# After global routing

# Even out the partitions' clock branches on the global routes
source $::env(PROJECT_FLOW_DIR)/sge_top/clock.tcl
retune_block_clocks
global_connect
