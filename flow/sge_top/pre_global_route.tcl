# Before global routing

# Balance the clock again on the global routes between the setup and the hold pass, the top's own delay
# included, so that hold is repaired against the branches as they stay. Retuned only after the repair, a
# branch that came out 5 ps later left seven of the slice's return-stream pins 0.4 ps short of hold at sign-off.
set ::repair_before_hold {
  source $::env(PROJECT_FLOW_DIR)/sge_top/clock.tcl
  retune_block_clocks 1
  global_connect
}
source $::env(PROJECT_FLOW_DIR)/hooks/pre_global_route.tcl
