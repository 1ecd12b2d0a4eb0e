# Wiring faults after an ECO

# Stop on any open, dead end, ring or joint, of the touched nets or any other
set faults [check_wiring -verbose]
puts "eco: check_wiring finds $faults faults"
if {$faults} {
  error "eco: check_wiring finds $faults faults in the wiring"
}
