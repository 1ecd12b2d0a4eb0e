# Before the clock tree

source $::env(PROJECT_FLOW_DIR)/hooks/pre_cts.tcl

# Build the tree on the top's own registers, and give the partitions branches of their own afterwards
source $::env(PROJECT_FLOW_DIR)/sge_top/clock.tcl
detach_block_clocks
