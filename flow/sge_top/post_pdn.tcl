# After the power grid

# Keep the buses' M7 tracks over the partitions free of stacked vias
source $::env(PROJECT_FLOW_DIR)/sge_top/supply.tcl
supply_clear_bus_runs
supply_thin_bus_runs
supply_clear_run_outside

# Clear the keep-out and check the supplies
source $::env(PROJECT_FLOW_DIR)/hooks/post_pdn.tcl
