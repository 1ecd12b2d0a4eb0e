# Scan order of the final layout

# Read the final database and the order that the chains were stitched in
read_db $::env(SCAN_ORDER_ODB)
set block [ord::get_db_block]
set input [open $::env(SCAN_ORDER_IN)]
set lines [split [string trim [read $input]] \n]
close $input

# Give each entry the clock net that it has in the final layout
# Repair after the tree can move a flop to a neighbouring clock leaf, so the net at stitching may be stale.
set output [open $::env(SCAN_ORDER_OUT) w]
puts $output [lindex $lines 0]
set moved 0
foreach line [lrange $lines 1 end] {
  lassign $line chain position name clock
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 571 "Scan order names $name, which the final layout does not hold."
  }
  set iterm [$inst findITerm CLK]
  if { $iterm eq "NULL" } {
    set iterm [$inst findITerm clk]
  }
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 572 "Scan order entry $name has no clock net in the final layout."
  }
  set net [string map {\\ {}} [[$iterm getNet] getName]]
  if { $net ne $clock } {
    incr moved
  }
  puts $output "$chain $position $name $net"
}
close $output
puts "scan_order: [expr { [llength $lines] - 1 }] entries written, $moved on another clock net than at stitching"
exit
