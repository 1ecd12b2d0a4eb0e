# Resolved SDC of one level

# Write the constraints as the session holds them, on the built tree in the chosen mode
write_sdc -no_timestamp -digits 6 $handoff_written

# List the ports that the written constraints are held to
set file [open $handoff_ports w]
foreach port [all_inputs] {
  puts $file "input\t[get_full_name $port]"
}
foreach port [all_outputs] {
  puts $file "output\t[get_full_name $port]"
}
close $file

puts "handoff_sdc: units time [sta::unit_scale time] capacitance [sta::unit_scale capacitance]"
puts "handoff_sdc: $check_top $check_mode $check_corner written to $handoff_written"
