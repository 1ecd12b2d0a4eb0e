# After global placement

# Add the spare clusters at their grid points, for detailed placement to legalize
source $::env(PROJECT_FLOW_DIR)/spares.tcl
place_spare_clusters

source $::env(PROJECT_FLOW_DIR)/checks.tcl
check_macros
check_unconstrained

# Write the placed design for the floorplan check, early sign-off and the equivalence proof
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/3_3_place_gp.v
