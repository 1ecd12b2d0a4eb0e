# After global placement

source $::env(PROJECT_FLOW_DIR)/hooks/post_global_place.tcl

# Drop the density limits once global placement has spread the cells, since legalization refuses the
# fixed taps that stand under them
set block [ord::get_db_block]
set dropped 0
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
    incr dropped
  }
}
if { $dropped > 0 } {
  puts "Dropped $dropped density limits after global placement"
}

# Put a buffer between each input port and any logic that timing-driven placement hung on its net
set inserted 0
foreach port [get_ports * -filter "direction == input"] {
  set name [get_full_name $port]
  if { $name eq "clk" } {
    continue
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
    if { ![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend loads $pin
    }
  }
  if { [llength $loads] == 0 } {
    continue
  }
  set bterm [$block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -load_pins $loads -location $location \
    -buffer_name port_buffer -net_name port_net
  incr inserted
}
puts "Buffered $inserted more input ports"

# Put each output port's buffer on its pin
source $::env(PROJECT_FLOW_DIR)/port_buffers.tcl
move_output_buffers

# Hold each port's net to its buffers, so that no later repair hangs logic on a port
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk" } {
    continue
  }
  set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if { [llength $cells] == 0 || [llength [lsearch -all -inline -not -glob $cells BUF*]] > 0 } {
    utl::error FLW 561 "Port [$bterm getName] reaches logic with no buffer."
  }
  $net setDoNotTouch 1
  incr held
}
puts "Held $held port nets to their buffers"
