# Constraint names

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_FLOW_DIR)/checks.tcl

# Read the design without the flow's copy of the constraints
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb
check_constraint_names $::env(RESULTS_DIR)/1_2_yosys.sdc
