# After the first global placement

source $::env(PROJECT_FLOW_DIR)/scan.tcl

# Place without the scan nets when the flow skipped this placement for fixed pins
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > [llength [$block getInsts]] / 2 } {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

stitch_scan_chains $::env(SCAN_CHAINS)
