# Design load for the timing checks

# Read the libraries and every level's netlist, and link the top
foreach library $check_libraries {
  read_liberty $library
}
foreach file $check_netlists {
  read_verilog $file
}
link_design $check_top

# Read each level's parasitics, the partitions' under their instances
foreach {instance file} $check_parasitics {
  if {$instance eq ""} {
    read_spef $file
  } else {
    read_spef -path $instance $file
  }
}

# Read the constraints for the mode and period, on the built clock tree
set ::env(SIGNOFF_MODE) $check_mode
set ::env(SGE_PERIOD) $check_period
set ::clock_tree_built 1
read_sdc $check_sdc
set_propagated_clock [all_clocks]

# Derate the partitions' SRAMs as the partitions' own constraints do, since the top's have none
foreach {side value patterns} $check_cell_derates {
  set_timing_derate -$side -cell_delay $value [get_lib_cells $patterns]
}
