# Before global routing

# Repair timing after global routing in the same two passes as after the clock tree
set ::repair_estimate global_routing
source $::env(PROJECT_FLOW_DIR)/repair_passes.tcl
