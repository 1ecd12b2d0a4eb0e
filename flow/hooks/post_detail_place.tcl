# After detailed placement

# Write the legal placement for the floorplan check
write_def $::env(RESULTS_DIR)/3_5_place_dp.def
