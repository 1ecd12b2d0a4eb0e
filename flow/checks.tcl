# Flow checks

proc check_constraint_names { sdc_file } {
  # Read the constraints as written, since the flow's own copy keeps only what matched
  utl::teeStringBegin
  read_sdc $sdc_file
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects|does nothing).*$} $log]
  if { [llength $unmatched] > 0 } {
    utl::error FLW 531 "[llength $unmatched] constraints in $sdc_file match nothing,\
      first: [lindex $unmatched 0]"
  }
  puts "Constraints: every name in [file tail $sdc_file] matches"
}

proc check_unconstrained { } {
  set report $::env(REPORTS_DIR)/unconstrained.txt
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle

  # An endpoint that only a path delay bounds, such as an asynchronous input's, counts as constrained
  set open {}
  set listing 0
  foreach line $lines {
    if { [regexp {There (?:is|are) \d+ unconstrained endpoint} $line] } {
      set listing 1
    } elseif { [regexp {There (?:is|are) \d+ } $line] } {
      utl::error FLW 533 "[string trim $line] See $report."
    } elseif { $listing && [regexp {^\s+(\S+)$} $line -> name] } {
      lappend open $name
    } else {
      set listing 0
    }
  }
  set unbounded {}
  foreach name $open {
    if { [llength $unbounded] >= 20 } {
      break
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [get_ports -quiet $name]
    }
    set paths [find_timing_paths -to $pin]
    if { [llength $paths] == 0 || [get_property [lindex $paths 0] slack] eq "INF" } {
      lappend unbounded $name
    }
  }
  if { [llength $unbounded] > 0 } {
    utl::error FLW 532 "[llength $open] unconstrained endpoints, such as [lrange $unbounded 0 2].\
      See $report."
  }
  puts "Constraints: every endpoint is constrained ([llength $open] by a path delay alone)"
}

proc check_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if { ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM" } {
      utl::error FLW 541 "Macro $name is not fixed in place."
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      utl::error FLW 542 "Macro $name lies outside the core."
    }
    if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
      utl::error FLW 543 "Macro $name is off the manufacturing grid."
    }
    foreach other $boxes {
      lassign $other other_name x1 y1 x2 y2
      if { [$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax] } {
        utl::error FLW 544 "Macros $name and $other_name overlap."
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "Macros: [llength $boxes] placed inside the core, on grid, apart"
}

proc check_supplies { } {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if { [llength $open] > 0 } {
    utl::error FLW 551 "[llength $open] supply pins are unconnected, first: [lindex $open 0]"
  }
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    if { [llength [$net getSWires]] == 0 } {
      utl::error FLW 552 "Supply net [$net getName] has no grid."
    }
    if { [llength [$net getBTerms]] == 0 } {
      utl::error FLW 553 "Supply net [$net getName] has no pin."
    }
  }
  puts "Supplies: every supply pin is on a net with a grid and a pin"
}
