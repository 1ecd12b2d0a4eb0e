# After the clock tree

# Stitch the chains again by clock leaf, so that neighbours share a leaf and their links need no hold buffers
source $::env(PROJECT_FLOW_DIR)/scan.tcl
restitch_scan_chains $::env(SCAN_CHAINS)

# Read the constraints again, so that the port delays count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement

# Repair setup and hold against those budgets
set ::repair_estimate placement
source $::env(PROJECT_FLOW_DIR)/repair_passes.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
