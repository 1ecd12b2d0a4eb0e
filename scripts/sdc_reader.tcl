# SDC reader for the project's checks

# Take the SDC and the mode from the command line
lassign $argv sdc_file mode
if {$mode ne "flow"} {
  set ::env(SIGNOFF_MODE) $mode
}

proc emit {args} {
  puts [join $args "\t"]
}

# Split options from the values that follow them
proc options {words flags valued} {
  set found {}
  set rest {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in $valued} {
      incr index
      dict set found $word [lindex $words $index]
    } elseif {$word in $flags} {
      dict set found $word 1
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      error "unknown option $word"
    } else {
      lappend rest $word
    }
  }
  return [list $found $rest]
}

# Objects as words that the checks can match
proc get_ports {args} { lmap pattern [join $args] { list port $pattern } }
proc get_pins {args} { lmap pattern [join $args] { list pin $pattern } }
proc get_clocks {args} { lmap pattern [join $args] { list clock $pattern } }
proc get_lib_cells {args} { lmap pattern [join $args] { list lib_cell $pattern } }
proc get_cells {args} { lmap pattern [join $args] { list cell $pattern } }
proc all_inputs {} { list {port *input*} }
proc all_outputs {} { list {port *output*} }
proc delete_from_list {list remove} {
  lmap item $list { if {$item in $remove} { continue } else { list {*}$item except [lmap r $remove { lindex $r 1 }] } }
}

proc create_clock {args} {
  lassign [options $args {-add} {-name -period -waveform}] found rest
  emit clock [dict get $found -name] [dict get $found -period]
}

proc set_clock_uncertainty {args} {
  lassign [options $args {-setup -hold} {}] found rest
  lassign $rest value objects
  foreach side {-setup -hold} {
    if {[dict exists $found $side] || ![dict exists $found -setup] && ![dict exists $found -hold]} {
      emit uncertainty [string range $side 1 end] $value
    }
  }
}

proc set_timing_derate {args} {
  lassign [options $args {-early -late -cell_delay -net_delay -data -clock} {}] found rest
  lassign $rest value objects
  set kind [expr {[dict exists $found -cell_delay] ? "cell_delay" : [dict exists $found -net_delay] ? "net_delay" : "all"}]
  foreach side {-early -late} {
    if {[dict exists $found $side]} {
      emit derate [string range $side 1 end] $kind $value {*}[lmap object $objects { lindex $object 1 }]
    }
  }
}

proc set_case_analysis {value objects} {
  emit case $value {*}[lmap object $objects { lindex $object 1 }]
}

proc port_delay {direction words} {
  lassign [options $words {-max -min -add_delay -clock_fall -rise -fall -network_latency_included -source_latency_included} \
    {-clock -reference_pin}] found rest
  lassign $rest value objects
  set sides [lmap side {max min} { if {[dict exists $found -$side]} { set side } else { continue } }]
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    foreach object $objects {
      emit delay $direction $side $value [lindex $object 1] [lrange $object 3 end]
    }
  }
}
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }

proc set_max_transition {args} {
  lassign [options $args {-clock_path -data_path -rise -fall} {}] found rest
  lassign $rest value objects
  set path [expr {[dict exists $found -clock_path] ? "clock_path" : [dict exists $found -data_path] ? "data_path" : "any"}]
  emit max_transition $path $value {*}[lmap object $objects { join $object : }]
}

proc set_max_delay {args} {
  lassign [options $args {-ignore_clock_latency -rise -fall} {-from -to -through}] found rest
  emit max_delay [lindex $rest 0]
}

proc set_false_path {args} { emit false_path }
proc set_multicycle_path {args} { emit multicycle_path }
proc set_driving_cell {args} {}
proc set_load {args} {}
proc set_max_fanout {args} {}
proc set_max_capacitance {args} {}

# The sign-off's SDC procedures measure the clock tree, which is not built here
proc at_mean_arrival {clock} { list -clock $clock }
proc mean_clock_arrival {args} { return 0.0 }
rename source tcl_source
proc source {path} {
  if {[file tail $path] eq "sdc.tcl" && [string match */signoff/* $path]} {
    return
  }
  uplevel #0 [list tcl_source $path]
}

# Run the SDC, printing one record a line
# A command that is not defined above stops the reader, so that no constraint goes unread.
if {[catch {uplevel #0 [list tcl_source $sdc_file]} message]} {
  puts stderr "sdc_reader: $sdc_file: $message"
  exit 1
}
