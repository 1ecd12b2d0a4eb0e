# Bus cells in the channels and strips

# Record every row and the sites that placed cells take
proc bus_rows { } {
  global bus_row bus_taken bus_levels
  array unset bus_row
  array unset bus_taken
  set block [ord::get_db_block]
  set index 0
  set by_y [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set bus_row($index) [list [$box xMin] [$box yMin] [[$row getSite] getWidth] [$row getSiteCount] \
      [$row getOrient]]
    dict lappend by_y [$box yMin] $index
    incr index
  }
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] || [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { [dict exists $by_y [$box yMin]] } {
      foreach index [dict get $by_y [$box yMin]] {
        lassign $bus_row($index) origin y width count
        if { [$box xMax] > $origin && [$box xMin] < $origin + $count * $width } {
          bus_take $index [$box xMin] [$box xMax]
        }
      }
    }
  }
  set bus_levels [lsort -integer -index 0 [lmap {y indices} $by_y { list $y $indices }]]
  return $index
}

proc bus_take { index x1 x2 } {
  global bus_row bus_taken
  lassign $bus_row($index) origin y width count
  set first [expr { max(0, ($x1 - $origin) / $width) }]
  set last [expr { min($count - 1, ($x2 - $origin - 1) / $width) }]
  for { set site $first } { $site <= $last } { incr site } {
    set bus_taken($index,$site) 1
  }
}

# Nearest free run of sites to a site index, searching both ways
proc bus_free_run { index want sites reach } {
  global bus_row bus_taken
  set count [lindex $bus_row($index) 3]
  for { set step 0 } { $step <= $reach } { incr step } {
    foreach start [list [expr { $want + $step }] [expr { $want - $step }]] {
      if { $start < 0 || $start + $sites > $count } {
        continue
      }
      set free 1
      for { set site $start } { $site < $start + $sites } { incr site } {
        if { [info exists bus_taken($index,$site)] } {
          set free 0
          break
        }
      }
      if { $free } {
        return $start
      }
    }
  }
  return -1
}

# Fix a cell on the free sites nearest to x y, in the rows within a few microns of y
proc bus_place { inst x y } {
  global bus_row bus_levels
  set master [$inst getMaster]
  set near [ord::microns_to_dbu 6.0]
  set best {}
  set first [expr { max(0, [lsearch -integer -sorted -bisect -index 0 $bus_levels [expr { $y - $near }]]) }]
  set candidates {}
  foreach level [lrange $bus_levels $first end] {
    if { [lindex $level 0] > $y + $near } {
      break
    }
    lappend candidates {*}[lindex $level 1]
  }
  foreach index $candidates {
    lassign $bus_row($index) origin row_y width count orient
    set distance [expr { abs($row_y + [$master getHeight] / 2 - $y) }]
    if { $distance > $near } {
      continue
    }
    set sites [expr { ([$master getWidth] + $width - 1) / $width }]
    set want [expr { int(round(double($x - $origin) / $width - $sites / 2.0)) }]
    set start [bus_free_run $index $want $sites 400]
    if { $start < 0 } {
      continue
    }
    set cost [expr { abs($start - $want) * $width + 2 * $distance }]
    if { $best eq "" || $cost < [lindex $best 0] } {
      set best [list $cost $index $start $sites]
    }
  }
  if { $best eq "" } {
    utl::error FLW 551 "No free sites near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]\
      for [$inst getName]."
  }
  lassign $best cost index start sites
  lassign $bus_row($index) origin row_y width
  set left [expr { $origin + $start * $width }]
  $inst setOrient [lindex $bus_row($index) 4]
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  bus_take $index $left [expr { $left + $sites * $width }]
}

proc bus_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The port on the far side of a port buffer
proc bus_port_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set bterms [[$iterm getNet] getBTerms]
    if { [llength $bterms] == 1 } {
      return [bus_center [[lindex $bterms 0] getBBox]]
    }
  }
  return {}
}

# Ends of a held net: each partition pin or port buffer, whether it drives, and the place it stands for
proc bus_ends { net } {
  set ends {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set driver [expr { [$iterm getIoType] eq "OUTPUT" }]
    if { [[$inst getMaster] isBlock] } {
      set point [bus_center [$iterm getBBox]]
      set west [expr { [lindex $point 0] - [[$inst getBBox] xMin] < [ord::microns_to_dbu 1.0] }]
      lappend ends [list pin $iterm $driver $point $west]
    } else {
      lappend ends [list cell $iterm $driver [bus_port_of $inst] 0]
    }
  }
  return $ends
}

# Partitions that a straight vertical wire between two points runs through
proc bus_crossed { x y1 y2 } {
  set crossed {}
  set margin [ord::microns_to_dbu 0.5]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { $x > [$box xMin] + $margin && $x < [$box xMax] - $margin \
        && min($y1, $y2) < [$box yMin] && max($y1, $y2) > [$box yMax] } {
      lappend crossed $inst
    }
  }
  return $crossed
}

# Cut a net at one pin with a new buffer, which drives the pin if it is a load and is driven by it otherwise
proc bus_split { net iterm master name } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block "${name}_net"]
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set driver [expr { [$iterm getIoType] eq "OUTPUT" }]
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $new_net
  if { $driver } {
    $input connect $new_net
    $output connect $net
  } else {
    $output connect $new_net
    $input connect $net
  }
  $net setDoNotTouch 1
  $new_net setDoNotTouch 1
  $inst setDoNotTouch 1
  return $inst
}

# Give every held net that runs over a partition a cell beside each partition pin that it joins, in the
# channel or strip, so that no partition pin drives or loads the wire over the partition. The cells are
# fixed where they are put, because the placer pulls them off the straight routes into the west column.
proc place_bus_cells { launch_name land_name } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set launch [$db findMaster $launch_name]
  set land [$db findMaster $land_name]
  if { $launch eq "NULL" || $land eq "NULL" } {
    utl::error FLW 552 "No buffer $launch_name or $land_name for the buses."
  }
  bus_rows

  # Find the held nets that cross a partition, and free the links between west pins
  set crossing {}
  set facing {}
  set freed 0
  foreach net [lsort -command bus_by_name [$block getNets]] {
    if { ![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set ends [bus_ends $net]
    set points {}
    foreach end $ends {
      if { [lindex $end 3] ne "" } {
        lappend points [lindex $end 3]
      }
    }
    if { [llength $points] != 2 } {
      continue
    }
    lassign $points first second
    if { [llength [bus_crossed [lindex $first 0] [lindex $first 1] [lindex $second 1]]] > 0 } {
      lappend crossing [list $net $ends]
    } elseif { [llength [$net getBTerms]] == 0 && [lsearch -index 0 $ends cell] < 0 \
        && [lsearch -index 4 $ends 0] < 0 } {
      # Links between west pins run in the west column and channels, where hold buffers may stand
      $net setDoNotTouch 0
      incr freed
    } elseif { [llength [$net getBTerms]] == 0 && [lsearch -index 0 $ends cell] < 0 } {
      # A line between facing partition pins across a channel gets a cell beside its load, so that
      # the load's slew limit holds whatever the driving partition's buffer stands from its pin
      lappend facing [list $net $ends]
    } elseif { [lsearch -index 0 $ends cell] >= 0 } {
      # Let hold repair pad a port's wire to the buffer beside it, which only runs across the strip
      lassign [lindex $ends [lsearch -index 0 $ends cell]] kind cell driver
      if { $driver } {
        foreach iterm [[$cell getInst] getITerms] {
          set other [$iterm getNet]
          if { [$iterm getSigType] eq "SIGNAL" && $other ne "NULL" && [llength [$other getBTerms]] > 0 } {
            $other setDoNotTouch 0
            incr freed
          }
        }
      }
    }
  }

  # Take the port buffers off the crossing nets, so that each port's own M7 wire runs on over the partition
  # to the cell beside the far partition pin, which then buffers the port, and the strip keeps its M7
  # tracks for the ports
  set removed 0
  foreach item $crossing {
    lassign $item net ends
    foreach end $ends {
      lassign $end kind iterm
      if { $kind eq "cell" } {
        bus_unbuffer $net [$iterm getInst]
        incr removed
      }
    }
  }

  # Put a cell beside each partition pin of a crossing net
  set added 0
  foreach item $crossing {
    lassign $item net ends
    foreach end $ends {
      lassign $end kind iterm driver point
      if { $kind eq "pin" } {
        set role [expr { $driver ? "launch" : "land" }]
        set inst [bus_split $net $iterm [expr { $driver ? $launch : $land }] "bus_${role}_[incr added]"]
        bus_place $inst {*}$point
      }
    }
  }
  foreach item $facing {
    lassign $item net ends
    foreach end $ends {
      lassign $end kind iterm driver point
      if { !$driver } {
        set inst [bus_split $net $iterm $land "bus_land_[incr added]"]
        bus_place $inst {*}$point
      }
    }
  }
  puts "Buses: [llength $crossing] nets over partitions and [llength $facing] between facing pins,\
    $added cells added beside partition pins, $removed port buffers taken off, $freed links between west\
    pins and port wires left to repair"
}

# Join a port straight to a net that its buffer drove or loaded, and remove the buffer
proc bus_unbuffer { net inst } {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if { [$iterm getSigType] ne "SIGNAL" || $other eq "NULL" || $other eq $net } {
      continue
    }
    $net setDoNotTouch 0
    $other setDoNotTouch 0
    set bterms [$other getBTerms]
    foreach bterm $bterms {
      $bterm disconnect
      $bterm connect $net
    }
    odb::dbNet_destroy $other

    # Name the net after its port, as netlist readers expect of a port's net
    if { [llength $bterms] == 1 } {
      $net rename [[lindex $bterms 0] getName]
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  $net setDoNotTouch 1
}

proc bus_by_name { first second } {
  return [string compare [$first getName] [$second getName]]
}
