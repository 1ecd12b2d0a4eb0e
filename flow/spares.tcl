# Spare cell clusters

# Tie value of every input by cell function, so that each spare output rests low
proc spare_ties { } {
  return {
    NAND2 {A 1 B 1}
    NOR2 {A 1 B 1}
    INV {A 1}
    AOI21 {A1 1 A2 1 B 1}
    OAI21 {A1 1 A2 1 B 1}
    AOI22 {A1 1 A2 1 B1 1 B2 1}
    OAI22 {A1 1 A2 1 B1 1 B2 1}
    XOR2 {A 0 B 0}
    XNOR2 {A 0 B 1}
    BUF {A 0}
    SDFH {D 0}
  }
}

# Function of a master stem without its drive (NAND2x1 gives NAND2), and the type that spare names carry
proc spare_function { stem } {
  regsub {x[0-9p]+$} $stem {} function
  return $function
}

proc spare_type { stem } {
  return [string tolower [spare_function $stem]]
}

# One cluster's cells as {name master} pairs, in the order of SPARE_MIX
proc spare_cluster_cells { cluster } {
  set db [ord::get_db]
  set cells {}
  foreach {stem count} $::env(SPARE_MIX) {
    set master [$db findMaster "${stem}_ASAP7_75t_$::env(SPARE_VT)"]
    if { $master eq "NULL" } {
      utl::error FLW 581 "No master ${stem}_ASAP7_75t_$::env(SPARE_VT) for the spare cells."
    }
    for { set index 0 } { $index < $count } { incr index } {
      lappend cells [list [format "spare_%02d_%s_%d" $cluster [spare_type $stem] $index] $master]
    }
  }
  return $cells
}

# Deal a cluster's cells into two lines of about equal width, as {offset line master name}
proc spare_layout { cells } {
  set widths {0 0}
  set layout {}
  foreach cell $cells {
    lassign $cell name master
    set line [expr { [lindex $widths 1] < [lindex $widths 0] }]
    lappend layout [list [lindex $widths $line] $line $master $name]
    lset widths $line [expr { [lindex $widths $line] + [$master getWidth] }]
  }
  return [list [tcl::mathfunc::max {*}$widths] $layout]
}

# Row pieces by their lower edge, each {x1 x2 orient}
proc spare_rows { block } {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

# Macros, partitions and placement blockages, the keep-out among them, as {x1 y1 x2 y2}
proc spare_obstacles { block } {
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# The row piece at y that covers x1 to x2, or an empty list
proc spare_row_piece { rows y x1 x2 } {
  if { ![dict exists $rows $y] } {
    return {}
  }
  foreach piece [dict get $rows $y] {
    if { [lindex $piece 0] <= $x1 && [lindex $piece 1] >= $x2 } {
      return $piece
    }
  }
  return {}
}

# Lower left corner of a cluster of the given width centred near x y, on a row, or an empty list where
# the two lines with their margin do not lie on free rows
proc spare_fit { rows obstacles x y width } {
  global spare_grid
  lassign $spare_grid origin_x origin_y site height
  set margin [ord::microns_to_dbu $::env(SPARE_MARGIN)]
  set y0 [expr { $y - $height - ($y - $height - $origin_y) % $height }]
  set x0 [expr { $x - $width / 2 - ($x - $width / 2 - $origin_x) % $site }]
  set x1 [expr { $x0 - $margin }]
  set x2 [expr { $x0 + $width + $margin }]
  foreach line {0 1} {
    if { [spare_row_piece $rows [expr { $y0 + $line * $height }] $x1 $x2] eq "" } {
      return {}
    }
  }
  set y1 [expr { $y0 - $margin }]
  set y2 [expr { $y0 + 2 * $height + $margin }]
  foreach box $obstacles {
    lassign $box bx1 by1 bx2 by2
    if { $x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2 } {
      return {}
    }
  }
  return [list $x0 $y0 $x1 $y1 $x2 $y2]
}

# Centre of an instance in database units
proc spare_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc spare_sync_first { inst } {
  if { ![info exists ::env(SCAN_SYNC_FIRST)] } {
    return 0
  }
  foreach pattern $::env(SCAN_SYNC_FIRST) {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

# Hang a spare flop in the chain behind the nearest scan flop whose output feeds the next scan input,
# and take that flop's scan enable
proc spare_link_flop { block flop } {
  lassign [spare_centre $flop] x y
  set best ""
  set best_distance inf
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] \
        || [spare_sync_first $inst] } {
      continue
    }
    lassign [spare_centre $inst] other_x other_y
    set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $distance >= $best_distance } {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set next [lmap iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" } { set iterm } else { continue }
    }]
    if { [llength $next] == 1 } {
      set best [list $inst $net [lindex $next 0]]
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 582 "No scan flop to link [$flop getName] behind."
  }
  lassign $best previous net next
  $next disconnect
  set output [odb::dbNet_create $block "[$flop getName]_scan_out"]
  [$flop findITerm QN] connect $output
  $next connect $output
  [$flop findITerm SI] connect $net
  set enable [[$previous findITerm SE] getNet]
  if { $enable eq "NULL" } {
    utl::error FLW 583 "Scan flop [$previous getName] has no scan enable."
  }
  [$flop findITerm SE] connect $enable
}

# Create one cluster with its lower left corner at x0 y0
proc spare_create { block rows cluster x0 y0 clock } {
  global spare_grid
  set height [lindex $spare_grid 3]
  set ties [spare_ties]
  lassign [spare_layout [spare_cluster_cells $cluster]] width layout

  # Create the cells on their rows, and the two tie nets
  set tie_nets [dict create]
  set flops {}
  set insts {}
  foreach entry $layout {
    lassign $entry offset line master name
    set inst [odb::dbInst_create $block $master $name]
    set y [expr { $y0 + $line * $height }]
    set piece [spare_row_piece $rows $y [expr { $x0 + $offset }] [expr { $x0 + $offset + [$master getWidth] }]]
    $inst setOrient [lindex $piece 2]
    $inst setLocation [expr { $x0 + $offset }] $y
    $inst setPlacementStatus PLACED
    set function [spare_function [regsub {_ASAP7_75t_\w+$} [$master getName] {}]]
    switch $function {
      TIEHI {
        dict set tie_nets 1 [odb::dbNet_create $block "${name}_net"]
        [$inst findITerm H] connect [dict get $tie_nets 1]
      }
      TIELO {
        dict set tie_nets 0 [odb::dbNet_create $block "${name}_net"]
        [$inst findITerm L] connect [dict get $tie_nets 0]
      }
      SDFH {
        lappend flops $inst
      }
    }
    lappend insts [list $inst $function]
  }
  if { [dict size $tie_nets] != 2 } {
    utl::error FLW 584 "Spare cluster $cluster needs one TIEHI and one TIELO in SPARE_MIX."
  }

  # Tie every input, and hold the gates and ties as they are
  foreach entry $insts {
    lassign $entry inst function
    if { [dict exists $ties $function] } {
      foreach {pin value} [dict get $ties $function] {
        [$inst findITerm $pin] connect [dict get $tie_nets $value]
      }
    }
    if { $function ne "SDFH" } {
      $inst setDoNotTouch 1
    }
  }
  dict for {value net} $tie_nets {
    $net setDoNotTouch 1
  }

  # Clock the flops from the root net and hang them in the chains
  foreach flop $flops {
    [$flop findITerm CLK] connect $clock
    spare_link_flop $block $flop
  }
  return [llength $insts]
}

# Registers of a level whose names match a pattern
proc spare_registers { block pattern } {
  return [lmap inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]] } {
      set inst
    } else {
      continue
    }
  }]
}

# Place the clusters: one at every free point of the grid, then the ones that SPARE_NEAR asks for around
# the middle of each group of registers, nearest first on a finer grid
proc place_spare_clusters { } {
  global spare_grid
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set spare_grid [list [$core xMin] [$core yMin] [$site getWidth] [$site getHeight]]
  set rows [spare_rows $block]
  set obstacles [spare_obstacles $block]
  set clock_port [$block findBTerm $::env(SPARE_CLOCK_PORT)]
  if { $clock_port eq "NULL" || [$clock_port getNet] eq "NULL" } {
    utl::error FLW 585 "[$block getName] has no connected clock port $::env(SPARE_CLOCK_PORT)."
  }
  set clock [$clock_port getNet]
  set width [lindex [spare_layout [spare_cluster_cells 0]] 0]

  # Collect the grid points, south-west first and row by row
  lassign $::env(SPARE_GRID) pitch_x pitch_y
  set pitch_x [ord::microns_to_dbu $pitch_x]
  set pitch_y [ord::microns_to_dbu $pitch_y]
  set places {}
  for { set y [expr { [$core yMin] + $pitch_y / 2 }] } { $y < [$core yMax] } { incr y $pitch_y } {
    for { set x [expr { [$core xMin] + $pitch_x / 2 }] } { $x < [$core xMax] } { incr x $pitch_x } {
      set fit [spare_fit $rows $obstacles $x $y $width]
      if { $fit ne "" } {
        lappend places [list grid $x $y {*}$fit]
        lappend obstacles [lrange $fit 2 5]
      }
    }
  }

  # Add the clusters around each group of registers
  set pitch [ord::microns_to_dbu $::env(SPARE_NEAR_PITCH)]
  set offsets {}
  for { set i -6 } { $i <= 6 } { incr i } {
    for { set j -6 } { $j <= 6 } { incr j } {
      lappend offsets [list [expr { $i * $i + $j * $j }] [expr { atan2($j, $i) }] $i $j]
    }
  }
  set offsets [lsort -integer -index 0 [lsort -real -index 1 $offsets]]
  foreach {pattern count} [expr { [info exists ::env(SPARE_NEAR)] ? $::env(SPARE_NEAR) : "" }] {
    set registers [spare_registers $block $pattern]
    if { [llength $registers] == 0 } {
      utl::error FLW 586 "No register matches $pattern for the spare cells."
    }
    set centres [lmap inst $registers { spare_centre $inst }]
    set middle_x [expr { round([tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 0 }]] / double([llength $centres])) }]
    set middle_y [expr { round([tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 1 }]] / double([llength $centres])) }]
    set found 0
    foreach offset $offsets {
      if { $found == $count } {
        break
      }
      set x [expr { $middle_x + [lindex $offset 2] * $pitch }]
      set y [expr { $middle_y + [lindex $offset 3] * $pitch }]
      set fit [spare_fit $rows $obstacles $x $y $width]
      if { $fit ne "" } {
        lappend places [list $pattern $x $y {*}$fit]
        lappend obstacles [lrange $fit 2 5]
        incr found
      }
    }
    if { $found < $count } {
      utl::error FLW 587 "Only $found of $count spare clusters fit around $pattern."
    }
  }

  # Create the clusters and report each one with its distance to the registers it serves
  set dbu [expr { double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
  set report [open $::env(REPORTS_DIR)/spares.txt w]
  puts $report "cluster\tplace\tx_um\ty_um\tnearest_register_um\tregisters_middle_um"
  set cells 0
  set cluster 0
  foreach place $places {
    lassign $place kind x y x0 y0
    incr cells [spare_create $block $rows $cluster $x0 $y0 $clock]
    set nearest "-"
    set middle "-"
    if { $kind ne "grid" } {
      set centres [lmap inst [spare_registers $block $kind] { spare_centre $inst }]
      set nearest [format %.1f [expr { [tcl::mathfunc::min {*}[lmap centre $centres {
        expr { hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) }
      }]] / $dbu }]]
      set sum_x [tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 0 }]]
      set sum_y [tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 1 }]]
      set middle [format %.1f [expr { hypot($sum_x / double([llength $centres]) - $x, \
        $sum_y / double([llength $centres]) - $y) / $dbu }]]
    }
    puts $report [format "%02d\t%s\t%.2f\t%.2f\t%s\t%s" $cluster $kind [expr { $x / $dbu }] [expr { $y / $dbu }] \
      $nearest $middle]
    incr cluster
  }
  close $report
  puts "Spares: $cells cells in $cluster clusters,\
    [llength [lsearch -all -index 0 $places grid]] on the grid of $::env(SPARE_GRID) um"
}

# Hold the legal spare cells where they stand, after checking that no repair changed their masters
proc fix_spare_cells { } {
  set block [ord::get_db_block]
  set expected [dict create]
  foreach {stem count} $::env(SPARE_MIX) {
    dict set expected [spare_type $stem] "${stem}_ASAP7_75t_$::env(SPARE_VT)"
  }
  set fixed 0
  foreach inst [$block getInsts] {
    if { ![regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> type] } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { ![dict exists $expected $type] || [dict get $expected $type] ne $master } {
      utl::error FLW 588 "Spare cell [$inst getName] is a $master, not the mix's cell."
    }
    $inst setPlacementStatus FIRM
    incr fixed
  }
  if { $fixed == 0 } {
    utl::error FLW 589 "[$block getName] has no spare cells."
  }
  puts "Spares: $fixed cells legal with their own masters, now held in place"
}
