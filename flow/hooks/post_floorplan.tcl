# After floorplan

source $::env(PROJECT_FLOW_DIR)/scan.tcl
swap_scan_flops
