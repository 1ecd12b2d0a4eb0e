# Snapshot before timing repair

# Save the database and the wire estimates that the stage's repair starts from, one SPEF a corner, and
# then repair as the stage does
rename repair_timing_helper repair_timing_after_snapshot
proc repair_timing_helper { args } {
  set base $::env(RESULTS_DIR)/$::env(SNAPSHOT_NAME)
  write_db $base.odb
  estimate_parasitics -$::env(SNAPSHOT_ESTIMATE) -spef_file $base.spef
  puts "Snapshot: [llength [[ord::get_db_block] getInsts]] instances written to $base.odb"
  repair_timing_after_snapshot {*}$args
}

# Run the level's own hook in the place of this one
if { $::env(SNAPSHOT_HOOK) ne "" } {
  source $::env(SNAPSHOT_HOOK)
}
