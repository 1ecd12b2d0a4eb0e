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

# M9 pairs across the die as {kind center} in microns, the center being that of the pair's first strap: a wide
# pair and a stacking one in turn, each 2.4 um clear of the next
proc supply_m9_pairs { } {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr { [ord::dbu_to_microns [$core xMin]] + 0.8 }]
  set right [expr { [ord::dbu_to_microns [$core xMax]] - 0.8 }]
  set pairs {}
  while { $x + 4.4 <= $right } {
    lappend pairs wide [format %.3f [expr { $x + 0.8 }]]
    set x [expr { $x + 4.4 + 2.4 }]
    if { $x + 1.8 <= $right } {
      lappend pairs stack [format %.3f [expr { $x + 0.3 }]]
    }
    set x [expr { $x + 1.8 + 2.4 }]
  }
  return $pairs
}

# Keep M7 for the buses and to the deck's width: take the stacked vias out from under the wide straps, where
# their M7 would be too wide, and every stacked via out of the full runs, so that only the stacking pairs reach
# the M6 straps and pins, and none where a bus takes every M7 track
proc supply_clear_bus_runs { } {
  set block [ord::get_db_block]
  set runs [supply_bus_runs]
  set wide [ord::microns_to_dbu 1.0]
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
        set remove [expr { [$sbox getDX] > $wide }]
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
