# After macro placement

source $::env(PROJECT_FLOW_DIR)/checks.tcl
check_macros
