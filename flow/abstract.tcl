# Partition views for the top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stem $::env(ABSTRACT_SOURCE)
set corner [lindex $::env(CORNERS) 0]
set out $::env(ABSTRACT_DIR)
file mkdir $out
read_db $::env(RESULTS_DIR)/$stem.odb

# Read the constraints without their driving cells, which would count into every arc of the model
set stage [string index $stem 0]
set ::clock_tree_built [expr { $stage >= 4 }]
set source [open $::env(LAYOUT_SDC)]
set copy [open $::env(OBJECTS_DIR)/abstract.sdc w]
foreach line [split [read $source] \n] {
  if { ![regexp {^\s*set_driving_cell\M} $line] } {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $::env(OBJECTS_DIR)/abstract.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the clock as built, or ideal before the tree
if { $stage >= 6 && [file exists $::env(RESULTS_DIR)/6_final.spef] } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Report the insertion delay that the top balances against
if { $stage >= 4 } {
  set insertion [mean_clock_arrival clk]
  if { $insertion < 1e-6 } {
    set insertion [expr { $insertion * 1e12 }]
  }
  puts [format "Abstract: %s clock insertion at the %s corner, mean %.1f ps" \
    $::env(DESIGN_NAME) $corner $insertion]

  # Record the mean beside the view, because the view's clock tree path is not the registers' mean arrival
  # and the top balances its own registers against this figure
  with_output_to_variable text [list report_slews -digits 3 [get_ports clk]]
  if { ![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> least most] } {
    utl::error FLW 571 "No rising slew at the clock port."
  }
  set record [open $out/$::env(DESIGN_NAME)_$corner.insertion w]
  puts $record "# Mean clock arrival at the registers, in ps, for a clock edge of the given slew at the clk pin"
  puts $record [format "mean %.2f slew %.3f" $insertion $most]
  close $record
}

# Write one corner's timing view a session, and the LEF with the slow one
write_timing_model $out/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
puts "Abstract: $::env(DESIGN_NAME) from $stem, $corner corner, in $out"
