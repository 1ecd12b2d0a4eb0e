# After global routing

# Even out the partitions' clock branches on the global routes
source $::env(PROJECT_FLOW_DIR)/sge_top/clock.tcl
retune_block_clocks
global_connect

# Size up the repeaters that carry each slice's wq_ready to the decoder. The repair leaves them small
# because the whole path keeps setup slack, but the top's share of that boundary must stay within its
# floorplan budget, which u_slice1's far route missed by 20 ps with them (run 101).
foreach ready [get_pins u_slice*/wq_ready] {
  set net [get_nets -of_objects $ready]
  while { $net ne "" } {
    set next ""
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set inst [get_cells -of_objects $load]
      if { [string match BUF* [get_property $inst ref_name]] } {
        replace_cell $inst BUFx12f_ASAP7_75t_R
        set next [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
      }
    }
    set net $next
  }
}

# Legalize what the retuning and sizing resized, since a delay buffer sized up in place can overlap its neighbour
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
