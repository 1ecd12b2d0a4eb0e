# Floorplan commands

proc plan_um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc ports_of { names } {
  set block [ord::get_db_block]
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if { $port eq $name } {
        lappend bits [list -1 $bterm]
      } elseif { [string first "$name\[" $port] == 0 \
          && [regexp {\[(\d+)\]$} $port -> index] } {
        lappend bits [list $index $bterm]
      }
    }
    if { [llength $bits] == 0 } {
      utl::error FLW 501 "Pin plan names $name, which is no port of [$block getName]."
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

proc place_pin_row { edge layer start pitch end names } {
  set die [[ord::get_db_block] getDieArea]
  set ports [ports_of $names]
  set last [expr { $start + ([llength $ports] - 1) * $pitch }]
  if { $last > $end + 0.001 } {
    utl::error FLW 502 "[llength $ports] pins of $names end at $last, past $end."
  }

  set position $start
  foreach bterm $ports {
    switch $edge {
      south { set location [list $position [plan_um [$die yMin]]] }
      north { set location [list $position [plan_um [$die yMax]]] }
      west { set location [list [plan_um [$die xMin]] $position] }
      east { set location [list [plan_um [$die xMax]] $position] }
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location $location \
      -force_to_die_boundary
    set position [expr { $position + $pitch }]
  }
  puts "Placed [llength $ports] pins on the $edge edge, $layer, $start to $last um"
}

proc check_pins_placed { } {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$bterm getBPins]] == 0 } {
      lappend missing [$bterm getName]
    }
  }
  if { [llength $missing] > 0 } {
    utl::error FLW 503 "Pin plan leaves [llength $missing] ports out, such as [lindex $missing 0]."
  }
}

proc macros_of { master_name } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc check_macro_count { master_name count } {
  set found [llength [macros_of $master_name]]
  if { $found != $count } {
    utl::error FLW 504 "Plan has $count of $master_name, the netlist $found."
  }
}

proc place_macro_of { master_name index location orient } {
  set name [lindex [macros_of $master_name] $index]
  if { $name eq "" } {
    utl::error FLW 505 "No instance $index of $master_name to place."
  }
  place_macro -macro_name $name -location $location -orientation $orient -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "Placed $name ($master_name) at [plan_um [$box xMin]] [plan_um [$box yMin]] $orient"
}

proc place_block { name master_name location orient } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" || [[$inst getMaster] getName] ne $master_name } {
    utl::error FLW 506 "No partition $name of $master_name to place."
  }
  place_macro -macro_name $name -location $location -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "Placed partition $name at $location $orient"
}

proc block_keepout { box } {
  set block [ord::get_db_block]
  create_blockage -region $box
  lassign [lmap value $box { ord::microns_to_dbu $value }] x1 y1 x2 y2
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7 } {
      odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    }
  }

  # Start the rows that cross it past its east side, so that no tap or rail lands inside
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMax] <= $y1 || [$row_box yMin] >= $y2 || [$row_box xMin] >= $x2 } {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set skip [expr { ($x2 - $origin_x + $width - 1) / $width }]
    set count [expr { [$row getSiteCount] - $skip }]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if { $count > 0 } {
      odb::dbRow_create $block $name $site [expr { $origin_x + $skip * $width }] $origin_y \
        $orient HORIZONTAL $count $width
    }
  }
  puts "Blocked cells, rows and M1 to M7 in $box"
}

proc clear_keepout_supplies { box } {
  set block [ord::get_db_block]
  lassign [lmap value $box { ord::microns_to_dbu $value }] x1 y1 x2 y2
  set cleared 0
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox xMax] <= $x1 || [$sbox xMin] >= $x2 || [$sbox yMax] <= $y1 || [$sbox yMin] >= $y2 } {
          continue
        }
        if { [$sbox isVia] } {
          set via [$sbox getTechVia]
          if { $via eq "NULL" } {
            set via [$sbox getBlockVia]
          }
          if { [[$via getBottomLayer] getRoutingLevel] <= 7 } {
            odb::dbSBox_destroy $sbox
            incr cleared
          }
          continue
        }
        set layer [$sbox getTechLayer]
        if { [$layer getRoutingLevel] > 7 } {
          continue
        }

        # Keep the parts of the shape on each side of the box
        set shape [$sbox getWireShapeType]
        lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] a b c d
        set pieces {}
        if { $a < $x1 } { lappend pieces [list $a $b [expr { min($c, $x1) }] $d] }
        if { $c > $x2 } { lappend pieces [list [expr { max($a, $x2) }] $b $c $d] }
        set left [expr { max($a, $x1) }]
        set right [expr { min($c, $x2) }]
        if { $b < $y1 } { lappend pieces [list $left $b $right [expr { min($d, $y1) }]] }
        if { $d > $y2 } { lappend pieces [list $left [expr { max($b, $y2) }] $right $d] }
        odb::dbSBox_destroy $sbox
        foreach piece $pieces {
          odb::dbSBox_create $swire $layer {*}$piece $shape
        }
        incr cleared
      }
    }
  }
  puts "Cleared $cleared supply shapes on M1 to M7 from $box"
}

proc place_region { name box pattern bits } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box { ord::microns_to_dbu $value }] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set held 0
  foreach inst [$block getInsts] {
    if { ![regexp $pattern [$inst getName] -> bit] } {
      continue
    }
    if { [llength $bits] == 2 && ($bit < [lindex $bits 0] || $bit > [lindex $bits 1]) } {
      continue
    }
    $group addInst $inst
    incr held
  }
  if { $held == 0 } {
    utl::error FLW 507 "Region $name holds no instance of $pattern."
  }
  puts "Held $held instances to region $name, $box"
}
