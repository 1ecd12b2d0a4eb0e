# Before global placement

# Buffer the ports and hold the nets into or between partitions
source $::env(PROJECT_FLOW_DIR)/hooks/pre_global_place.tcl

# Give the buses over the slices their cells in the channels and strips
source $::env(PROJECT_FLOW_DIR)/sge_top/buses.tcl
place_bus_cells $::env(BUS_LAUNCH_CELL) $::env(BUS_LAND_CELL)
global_connect
