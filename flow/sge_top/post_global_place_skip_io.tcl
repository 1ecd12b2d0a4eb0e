# After the first global placement

# Stitch the chains as every level does, then put the partitions' chains first
source $::env(PROJECT_FLOW_DIR)/hooks/post_global_place_skip_io.tcl
source $::env(PROJECT_FLOW_DIR)/sge_top/scan_order.tcl
scan_partitions_first $::env(SCAN_CHAINS)
