# Before the clock tree

# Price clock wires on M5, where the tree is routed, not at the platform's average
set_wire_rc -clock -layer M5

# Size the clock gates up to the level's gate cell before the tree is built. The RTL's ICGx1 drove its branch's
# first buffer with a 40 to 55 ps edge at SS, and its registers arrived up to 20 ps after the ungated ones.
if {[info exists ::env(CLOCK_GATE_CELL)] && $::env(CLOCK_GATE_CELL) ne ""} {
  set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
  if {$gate_master eq "NULL"} {
    utl::error FLW 572 "No cell $::env(CLOCK_GATE_CELL) for the clock gates."
  }
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
      $inst swapMaster $gate_master
      incr gates
    }
  }
  puts "Clock: $gates clock gates sized to $::env(CLOCK_GATE_CELL)"
  detailed_placement
}
