# Supply grid around the buses

# M7 runs of the buses over partitions: the nets whose two ends a partition separates, gathered by the x of
# their ends, as {x1 y1 x2 y2 full}, where full means the run takes nearly every M7 track in its width. The
# stretch from M7 ports to the first partition is full.
proc supply_bus_runs { } {
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend partitions [$inst getBBox]
    }
  }

  # Find the ends of each net that runs straight up across a partition
  set ends {}
  set port_ends {}
  set reach [ord::microns_to_dbu 10.0]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set box [$iterm getBBox]
        lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set layer [[[lindex [$bterm getBPins] 0] getBoxes] getTechLayer]
      lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] \
        [$layer getName]]
    }
    if { [llength $points] != 2 } {
      continue
    }
    lassign [lsort -integer -index 1 $points] low high
    lassign $low x y1 layer
    lassign $high x_high y2
    if { abs($x_high - $x) > $reach } {
      continue
    }
    foreach box $partitions {
      if { $x > [$box xMin] && $x < [$box xMax] && [$box yMin] >= $y1 && [$box yMax] <= $y2 } {
        lappend ends [list [expr { min($x, $x_high) }] $y1 [expr { max($x, $x_high) }] $y2]

        # A port on M7 takes its track up to the partition
        if { $layer eq "M7" } {
          lappend port_ends [list $x $y1 $x [$box yMin]]
        }
        break
      }
    }
  }

  # Gather the ends into runs where they lie close together; the ports' own stretches are full
  set result [supply_gather $ends 0]
  lappend result {*}[supply_gather $port_ends 1]
  return $result
}

proc supply_gather { ends full } {
  set pitch [[[ord::get_db_tech] findLayer M7] getPitch]
  set gap [ord::microns_to_dbu 5.0]
  set margin [ord::microns_to_dbu 1.0]
  set runs {}
  set run {}
  foreach end [lsort -integer -index 0 $ends] {
    lassign $end x1 y1 x2 y2
    if { $run ne "" && $x1 - [lindex $run 2] > $gap } {
      lappend runs $run
      set run {}
    }
    if { $run eq "" } {
      set run [list $x1 $y1 $x2 $y2 0]
    }
    lassign $run r1 ry1 r2 ry2 count
    set run [list $r1 [expr { min($ry1, $y1) }] [expr { max($r2, $x2) }] [expr { max($ry2, $y2) }] [incr count]]
  }
  if { $run ne "" } {
    lappend runs $run
  }
  set result {}
  foreach run $runs {
    lassign $run x1 y1 x2 y2 count
    set dense [expr { $full || $count > 0.8 * max(1, ($x2 - $x1) / $pitch) }]
    lappend result [list [expr { $x1 - $margin }] $y1 [expr { $x2 + $margin }] $y2 $dense]
  }
  return $result
}

# M9 straps across the die as {kind left count}, left being the centre of the first strap in microns: a
# wide pair and a stacking pair in turn, each 2.4 um clear of the next, and one run of stacking pairs 2.4 um
# apart centred on the instance that SUPPLY_CENTRE_INSTANCE names
proc supply_m9_pairs { } {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr { [ord::dbu_to_microns [$core xMin]] + 0.8 }]
  set right [expr { [ord::dbu_to_microns [$core xMax]] - 0.8 }]
  set pairs {}

  # Centre a run of stacking pairs on the instance, a VSS and a VDD strap 0.6 um either side of its middle
  set low 1e9
  set high -1e9
  if { [info exists ::env(SUPPLY_CENTRE_INSTANCE)] } {
    set box [[[ord::get_db_block] findInst $::env(SUPPLY_CENTRE_INSTANCE)] getBBox]
    set centre [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set count $::env(SUPPLY_CENTRE_PAIRS)
    set first [expr { $centre - 0.6 - 2.4 * (($count - 1) / 2) }]
    lappend pairs run [format %.3f $first] $count
    set low [expr { $first - 0.3 - 2.4 }]
    set high [expr { $first + 2.4 * ($count - 1) + 1.5 + 2.4 }]
  }

  # Fill the rest of the die with wide and stacking pairs
  while { $x + 4.4 <= $right } {
    if { $x + 4.4 > $low && $x < $high } {
      set x $high
    }
    if { $x + 4.4 > $right } {
      break
    }
    lappend pairs wide [format %.3f [expr { $x + 0.8 }]] 1
    set x [expr { $x + 4.4 + 2.4 }]
    if { $x + 1.8 > $low && $x < $high } {
      set x $high
    }
    if { $x + 1.8 <= $right } {
      lappend pairs stack [format %.3f [expr { $x + 0.3 }]] 1
    }
    set x [expr { $x + 1.8 + 2.4 }]
  }
  return $pairs
}

# Keep M7 for the buses: take every stacked via out of the full runs, where a bus takes every M7 track
proc supply_clear_bus_runs { } {
  set block [ord::get_db_block]
  set runs [supply_bus_runs]
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } {
          continue
        }
        set via [$sbox getTechVia]
        if { $via eq "NULL" } {
          set via [$sbox getBlockVia]
        }
        if { [[$via getBottomLayer] getName] ni {M6 M7} } {
          continue
        }
        set remove 0
        set x [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }]
        set y [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]
        foreach run $runs {
          lassign $run x1 y1 x2 y2 full
          if { $full && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 } {
            set remove 1
          }
        }
        if { $remove } {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
    }
  }
  puts "Supply: [llength $runs] bus runs over partitions, $removed stacked vias taken out"
}

# Take the stacked vias of the centred run out where it crosses anything but its instance. Over the
# slices the run's stacks would take the M7 tracks of the buses, and global routing overflowed there.
proc supply_clear_run_outside { } {
  if { ![info exists ::env(SUPPLY_CENTRE_INSTANCE)] } {
    return
  }
  set block [ord::get_db_block]
  set box [[$block findInst $::env(SUPPLY_CENTRE_INSTANCE)] getBBox]
  foreach {kind left count} [supply_m9_pairs] {
    if { $kind eq "run" } {
      set x1 [ord::microns_to_dbu [expr { $left - 0.3 }]]
      set x2 [ord::microns_to_dbu [expr { $left + 2.4 * ($count - 1) + 1.5 }]]
    }
  }
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } {
          continue
        }
        set via [$sbox getTechVia]
        if { $via eq "NULL" } {
          set via [$sbox getBlockVia]
        }
        if { [[$via getBottomLayer] getName] ni {M6 M7} } {
          continue
        }
        set x [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }]
        set y [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]
        if { $x >= $x1 && $x <= $x2 && ($y < [$box yMin] || $y > [$box yMax]) } {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
    }
  }
  puts "Supply: $removed stacked vias of the run taken out beside $::env(SUPPLY_CENTRE_INSTANCE)"
}

# Take the stacks under the wide straps out of the other bus runs, and keep those of the stacking pairs. Global
# routing counts every stack as an M7 blockage over the partition, which the wires cannot step round there,
# and it overflowed on the return streams and the lines to the batch unit with all of them in place. The
# stacking pairs still feed each partition's M6 straps inside the runs.
proc supply_thin_bus_runs { } {
  set block [ord::get_db_block]
  set runs [supply_bus_runs]
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } {
          continue
        }
        set via [$sbox getBlockVia]
        if { $via eq "NULL" || ![string match "via\[678\]_\[789\]_1600_288_*" [$via getName]] } {
          continue
        }
        lassign [$sbox getViaXY] x y
        foreach run $runs {
          lassign $run x1 y1 x2 y2 full
          if { $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 } {
            odb::dbSBox_destroy $sbox
            incr removed
            break
          }
        }
      }
    }
  }
  puts "Supply: $removed stacked vias under wide straps taken out of the bus runs"
}
