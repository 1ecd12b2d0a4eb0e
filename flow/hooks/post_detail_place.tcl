# After detailed placement

# Hold the spare cells where legalization put them
source $::env(PROJECT_FLOW_DIR)/spares.tcl
fix_spare_cells

# Write the legal placement for the floorplan check
write_def $::env(RESULTS_DIR)/3_5_place_dp.def
