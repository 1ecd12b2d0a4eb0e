# Clock tree snapshot before repair

# Save the database and the wire estimates that the repair starts from, one SPEF a corner, and then
# run the level's own hook unchanged
rename repair_timing_helper repair_timing_after_snapshot
proc repair_timing_helper { args } {
  set base $::env(RESULTS_DIR)/4_pre_repair
  write_db $base.odb
  estimate_parasitics -placement -spef_file $base.spef
  puts "Snapshot: [llength [[ord::get_db_block] getInsts]] instances written to $base.odb"
  repair_timing_after_snapshot {*}$args
}

source $::env(SNAPSHOT_POST_CTS_TCL)
