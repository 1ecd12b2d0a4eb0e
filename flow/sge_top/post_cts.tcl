# After the clock tree

# Balance the partitions' registers against the top's own
source $::env(PROJECT_FLOW_DIR)/sge_top/clock.tcl
balance_block_clocks
global_connect

# Stitch the chains by clock leaf, count the port budgets from the balanced tree and repair
source $::env(PROJECT_FLOW_DIR)/hooks/post_cts.tcl
