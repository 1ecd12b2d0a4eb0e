# Metal-only ECO of the top

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
puts "eco: base [file normalize $::env(ECO_BASE_ODB)], [llength [$block getInsts]] instances,\
  [llength [$block getNets]] nets"

# Cells by name, master, place, orientation and status
proc placement_record {block} {
  set record [dict create]
  foreach inst [$block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $record
}

proc check_placement_kept {block record when} {
  set now [placement_record $block]
  set changed 0
  dict for {name place} $record {
    if {![dict exists $now $name] || [dict get $now $name] ne $place} {
      if {[incr changed] <= 10} {
        puts "eco: $name is not as it was $when"
      }
    }
  }
  if {$changed || [dict size $now] != [dict size $record]} {
    error "eco: [dict size $record] instances before and [dict size $now] $when, $changed of them\
      moved, resized or removed"
  }
  puts "eco: every instance kept its master and place $when"
}

set base_placement [placement_record $block]

# Apply the edits, which name the nets they touch, in a scope of their own
proc apply_edits {path} {
  source $path
}
set ::eco_touched_nets {}
puts "eco: sourcing $::env(ECO_EDITS)"
apply_edits $::env(ECO_EDITS)
set touched [lsort -unique $::eco_touched_nets]
if {![llength $touched]} {
  error "eco: the edit file named no touched net in ::eco_touched_nets"
}
foreach name $touched {
  if {[$block findNet $name] eq "NULL"} {
    error "eco: touched net $name is not in the design"
  }
}
check_placement_kept $block $base_placement "after the edits"
set list_file [open $results/eco_touched_nets.txt w]
puts $list_file [join $touched \n]
close $list_file
puts "eco: [llength $touched] touched nets: [join $touched { }]"

# A touched net left with under two pins keeps no wire, which would end nowhere
foreach name $touched {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "eco: $name has $pins pins, so its wire is removed"
  }
}

# Boxes of a wire shape with their layers, a via giving one on each of its layers
proc shape_boxes {shape} {
  if {![$shape isVia]} {
    return [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  lassign [$shape getViaXY] x y
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

# Hold every other net as special wiring of its own, which the router neither moves nor crosses.
# The router moved neighbours of the touched nets and patched others when they were plain wires.
set held_nets {}
set held_shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [$net getName] in $touched} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  $wire detach
  $net setSpecial
  lappend held_nets $net $wire $swire
}
puts "eco: held [expr {[llength $held_nets] / 3}] other nets, $held_shapes shapes"

# The cut layer above the top layer, the only way up from it
set top_layer [$tech findLayer $::env(ECO_TOP_LAYER)]
if {$top_layer eq "NULL"} {
  error "eco: top layer $::env(ECO_TOP_LAYER) is not in the technology"
}
set entry_cut [$top_layer getUpperLayer]

# Window around the touched nets' pins and wires
set area [odb::Rect]
set first 1
foreach name $touched {
  set net [$block findNet $name]
  set boxes {}
  if {[$net getWire] ne "NULL"} {
    lappend boxes [[$net getWire] getBBox]
  }
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach box $boxes {
    if {$first} {
      $area init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      set first 0
    } else {
      $area merge $box
    }
  }
}
set margin [expr {$::env(ECO_WINDOW_MARGIN) * $units}]
set die [$block getDieArea]
set window [list [expr {max([$area xMin] - $margin, [$die xMin])}] [expr {max([$area yMin] - $margin, [$die yMin])}] \
  [expr {min([$area xMax] + $margin, [$die xMax])}] [expr {min([$area yMax] + $margin, [$die yMax])}]]

# Every cut in or beside the window, one track wider, stays open
proc inside {box window} {
  lassign $window x1 y1 x2 y2
  expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}
set widen [[$entry_cut getUpperLayer] getPitch]
set near [lmap value $window sign {-1 -1 1 1} {expr {$value + $sign * 2 * $widen}}]
set openings {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || ![inside $sbox $near]} {
          continue
        }
        foreach box [$sbox getViaBoxes] {
          if {[$box getTechLayer] eq $entry_cut} {
            lappend openings [list [expr {[$box xMin] - $widen}] [expr {[$box yMin] - $widen}] \
              [expr {[$box xMax] + $widen}] [expr {[$box yMax] + $widen}]]
          }
        }
      }
    }
  } elseif {[$net getName] in $touched && [$net getWire] ne "NULL"} {
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      foreach box [shape_boxes $shape] {
        lassign $box layer left bottom right top
        if {$layer eq $entry_cut} {
          lappend openings [list [expr {$left - $widen}] [expr {$bottom - $widen}] \
            [expr {$right + $widen}] [expr {$top + $widen}]]
        }
      }
    }
  }
}

# Rectangles that cover a window but its openings
proc window_without {window openings} {
  lassign $window x1 y1 x2 y2
  set xs [list $x1 $x2]
  foreach opening $openings {
    foreach x [list [lindex $opening 0] [lindex $opening 2]] {
      if {$x > $x1 && $x < $x2} {
        lappend xs $x
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  set rects {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach opening $openings {
      lassign $opening ox1 oy1 ox2 oy2
      if {$ox1 <= $left && $ox2 >= $right} {
        lappend spans [list $oy1 $oy2]
      }
    }
    set bottom $y1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $bottom} {
        lappend rects [list $left $bottom $right [expr {min($low, $y2)}]]
      }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $y2} {
      lappend rects [list $left $bottom $right $y2]
    }
  }
  return $rects
}

# Block the cut layer above the top layer in the window but at its cuts, so that new wiring stays
# on the top layer and below. Limiting the routing layers instead had the router route afresh every
# touched net with wiring above them, which moved that wiring.
set obstructions {}
foreach rect [window_without $window $openings] {
  lappend obstructions [odb::dbObstruction_create $block $entry_cut {*}$rect]
}
puts "eco: [llength $obstructions] obstructions on [$entry_cut getName] around [llength $openings] cuts in the window\
  [join [lmap value $window {expr {$value / double($units)}}] { }] um"

# Route the touched nets
set route_start [clock milliseconds]
set route_args [expr {[info exists ::env(ECO_ROUTE_ARGS)] ? $::env(ECO_ROUTE_ARGS) : ""}]
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1 {*}$route_args
puts "eco: routed in [expr {([clock milliseconds] - $route_start) / 1000.0}] s"

# Put back the held wiring, and open the upper layers
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach {net wire swire} $held_nets {
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}
check_placement_kept $block $base_placement "after routing"

# Every touched net with two pins or more must be wired
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "eco: touched net $name has no wire"
  }
}

# Antennas on the touched nets
set antenna_nets 0
foreach name $touched {
  if {[check_antennas -net $name]} {
    incr antenna_nets
  }
}
puts "eco: $antenna_nets touched nets break an antenna rule"
if {$antenna_nets} {
  error "eco: $antenna_nets touched nets break an antenna rule"
}

# Check the rules again in the window, with every wire in place
drt::check_drc -output_file $reports/eco_check_drc.rpt -box $window -marker_name ECO

if {[info exists ::env(ECO_CHECK_TCL)] && $::env(ECO_CHECK_TCL) ne ""} {
  source $::env(ECO_CHECK_TCL)
}

write_db $results/6_1_fill.odb
puts "eco: wrote $results/6_1_fill.odb"
