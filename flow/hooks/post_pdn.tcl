# After the power grid

source $::env(PROJECT_FLOW_DIR)/checks.tcl
source $::env(PROJECT_FLOW_DIR)/plan.tcl
if { [info exists ::env(KEEPOUT)] } {
  clear_keepout_supplies $::env(KEEPOUT)
}
check_supplies
