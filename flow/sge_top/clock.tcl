# Partition clock branches

source $::env(PROJECT_FLOW_DIR)/sge_top/buses.tcl

# Take the partitions' clock pins off the clock net, so that the tree builder sees only the top's own sinks
proc detach_block_clocks { } {
  global clock_blocks
  set clock_blocks {}
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if { $bterm eq "NULL" } {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if { [[$inst getMaster] isBlock] } {
          lappend clock_blocks [list [$inst getName] [[$iterm getMTerm] getName] [$bterm getName]]
          $iterm disconnect
        }
      }
    }
  }
  puts "Clock: [llength $clock_blocks] partition clock pins are left off the tree"
}

# Midpoint of early and late arrival of the rising edge at a pin, at one corner
proc clock_mid { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if { ![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 561 "No rising clock edge reaches $pin."
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc clock_slew { pin corner } {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  if { ![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> least most] } {
    utl::error FLW 568 "No rising slew at $pin."
  }
  return $most
}

# Mean arrival at the top's own registers, as the port budgets count from it
proc clock_top_mean { corner { sample 1 } } {
  set times {}
  set index 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_property $pin instance]
    if { [get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate] } {
      continue
    }
    if { [incr index] % $sample == 0 } {
      lappend times [clock_mid $pin $corner]
    }
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

# Clock insertion delay of a partition at a corner: the registers' mean arrival that the partition recorded
# beside its view, moved by the change in the view's clock tree path from the recorded slew to this one. The
# path alone overstates the mean by 5 to 12 ps, which left the top's registers late on the partitions'.
proc clock_insertion { master corner slew } {
  global clock_tables
  if { ![info exists clock_tables($master,$corner)] } {
    set view ""
    set list "[string toupper $corner]_LIB_FILES"
    foreach file $::env($list) {
      if { [string match "${master}_*" [file tail $file]] } {
        set view $file
      }
    }
    if { $view eq "" } {
      utl::error FLW 562 "No view of $master among $list."
    }
    set handle [open $view]
    set text [read $handle]
    close $handle
    if { ![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} \
        $text -> template values] } {
      utl::error FLW 563 "The view of $master gives no clock tree path."
    }
    set pattern [string map [list @ $template] {lu_table_template\s*\(\s*@\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]+)"}]
    if { ![regexp $pattern $text -> index] } {
      utl::error FLW 564 "The view of $master has no template $template."
    }
    set record [file rootname $view].insertion
    if { ![file exists $record] } {
      utl::error FLW 569 "No recorded clock insertion of $master beside its view ($record)."
    }
    set handle [open $record]
    set recorded [read $handle]
    close $handle
    if { ![regexp -line {^mean ([-0-9.]+) slew ([-0-9.]+)$} $recorded -> mean mean_slew] } {
      utl::error FLW 570 "Unreadable clock insertion record $record."
    }
    set clock_tables($master,$corner) [list [split [string map {" " ""} $index] ,] \
      [split [string map {" " ""} $values] ,] $mean $mean_slew]
  }
  lassign $clock_tables($master,$corner) slews delays mean mean_slew
  set shift [expr { [clock_table_at $slews $delays $slew] - [clock_table_at $slews $delays $mean_slew] }]
  return [expr { $mean + $shift / $::env(CLOCK_VIEW_LATE_DERATE) }]
}

# Look up a one-dimensional table, straight on between and beyond its points
proc clock_table_at { slews delays slew } {
  set last [expr { [llength $slews] - 2 }]
  for { set i 0 } { $i < $last && $slew > [lindex $slews [expr { $i + 1 }]] } { incr i } {}
  set s0 [lindex $slews $i]
  set s1 [lindex $slews [expr { $i + 1 }]]
  set d0 [lindex $delays $i]
  set d1 [lindex $delays [expr { $i + 1 }]]
  return [expr { $d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0) }]
}

# Route on a grid of free ground from one point to another, with few turns; gives the corners in dbu
proc clock_route { from to } {
  set block [ord::get_db_block]
  set step [ord::microns_to_dbu 2.0]
  set die [$block getDieArea]
  set columns [expr { [$die dx] / $step }]
  set rows [expr { [$die dy] / $step }]
  set blocked [dict create]
  set keep [ord::microns_to_dbu 0.5]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach box $boxes {
    for { set i [expr { max(0, ([$box xMin] - $keep) / $step) }] } \
        { $i <= min($columns - 1, ([$box xMax] + $keep) / $step) } { incr i } {
      for { set j [expr { max(0, ([$box yMin] - $keep) / $step) }] } \
          { $j <= min($rows - 1, ([$box yMax] + $keep) / $step) } { incr j } {
        dict set blocked $i,$j 1
      }
    }
  }
  set start [list [expr { [lindex $from 0] / $step }] [expr { [lindex $from 1] / $step }]]
  set goal [list [expr { [lindex $to 0] / $step }] [expr { [lindex $to 1] / $step }]]
  dict unset blocked [join $start ,]
  dict unset blocked [join $goal ,]

  # Search cells and headings, a turn costing as much as five cells
  set moves {0 {1 0} 1 {-1 0} 2 {0 1} 3 {0 -1}}
  set cost [dict create]
  set back [dict create]
  set queue [dict create 0 {}]
  foreach heading {0 1 2 3} {
    dict set cost [join $start ,],$heading 0
    dict lappend queue 0 [list {*}$start $heading]
  }
  set level 0
  set found ""
  while { [dict size $queue] > 0 && $found eq "" } {
    if { ![dict exists $queue $level] } {
      incr level
      continue
    }
    set items [dict get $queue $level]
    dict unset queue $level
    foreach item $items {
      lassign $item i j heading
      if { [dict get $cost $i,$j,$heading] < $level } {
        continue
      }
      if { $i == [lindex $goal 0] && $j == [lindex $goal 1] } {
        set found $item
        break
      }
      dict for {turn move} $moves {
        set ni [expr { $i + [lindex $move 0] }]
        set nj [expr { $j + [lindex $move 1] }]
        if { $ni < 0 || $nj < 0 || $ni >= $columns || $nj >= $rows || [dict exists $blocked $ni,$nj] } {
          continue
        }
        set next [expr { $level + 1 + ($turn == $heading ? 0 : 5) }]
        if { ![dict exists $cost $ni,$nj,$turn] || [dict get $cost $ni,$nj,$turn] > $next } {
          dict set cost $ni,$nj,$turn $next
          dict set back $ni,$nj,$turn $item
          dict lappend queue $next [list $ni $nj $turn]
        }
      }
    }
    incr level
  }
  if { $found eq "" } {
    utl::error FLW 565 "No way for a clock branch from $from to $to."
  }

  # Walk back and keep the corners
  set corners [list $to]
  set item $found
  set heading [lindex $item 2]
  while { [dict exists $back [join $item ,]] } {
    set item [dict get $back [join $item ,]]
    if { [lindex $item 2] != $heading } {
      lappend corners [list [expr { [lindex $item 0] * $step + $step / 2 }] [expr { [lindex $item 1] * $step + $step / 2 }]]
      set heading [lindex $item 2]
    }
  }
  lappend corners $from
  return [lreverse $corners]
}

# Points spread evenly along a route, at most a stride apart, the start left out
proc clock_stops { corners stride } {
  set length 0
  for { set k 1 } { $k < [llength $corners] } { incr k } {
    lassign [lindex $corners [expr { $k - 1 }]] x0 y0
    lassign [lindex $corners $k] x1 y1
    set length [expr { $length + abs($x1 - $x0) + abs($y1 - $y0) }]
  }
  set pieces [expr { max(1, int(ceil(double($length) / $stride))) }]
  set stops {}
  for { set p 1 } { $p <= $pieces } { incr p } {
    set left [expr { double($length) * $p / $pieces }]
    for { set k 1 } { $k < [llength $corners] } { incr k } {
      lassign [lindex $corners [expr { $k - 1 }]] x0 y0
      lassign [lindex $corners $k] x1 y1
      set piece [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
      if { $left <= $piece || $k == [llength $corners] - 1 } {
        set share [expr { $piece > 0 ? min(1.0, $left / $piece) : 1.0 }]
        lappend stops [list [expr { round($x0 + ($x1 - $x0) * $share) }] [expr { round($y0 + ($y1 - $y0) * $share) }]]
        break
      }
      set left [expr { $left - $piece }]
    }
  }
  return $stops
}

# Estimate the wires again after an edit: from the placement, or from the global routes once there are any
proc clock_refresh { } {
  if { [info exists ::clock_routed] && $::clock_routed } {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Wrap an edit that adds or removes cells, so that the global routes follow it once there are any
proc clock_edit { body } {
  set routed [expr { [info exists ::clock_routed] && $::clock_routed }]
  if { $routed } {
    global_route -start_incremental
  }
  set result [uplevel 1 $body]
  if { $routed } {
    global_route -end_incremental
  }
  clock_refresh
  return $result
}

# Put a buffer between a net and some of its loads, fixed near a point; returns it
proc clock_insert { net loads master name point } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  bus_place $inst {*}$point
  return $inst
}

proc clock_location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Take a delay buffer out again, its loads back on its input's net
proc clock_remove { inst } {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Largest miss of a measure against its aim over the corners, in ps, a miss at FF weighed by CLOCK_FAST_WEIGHT;
# both are dicts by corner
proc clock_miss { values aim } {
  set worst 0.0
  dict for {corner value} $values {
    set weight [expr { $corner eq "fast" ? $::env(CLOCK_FAST_WEIGHT) : 1.0 }]
    set worst [expr { max($worst, $weight * abs($value - [dict get $aim $corner])) }]
  }
  return $worst
}

# How far the delay still wanted at two corners lies from what delay buffers can add, whose fast-corner delay is
# a share of the slow one between the least and the most share of the sizes
proc clock_reach_gap { values aim least most } {
  lassign [lmap {corner value} $values { expr { [dict get $aim $corner] - $value } }] slow fast
  set gap inf
  foreach share [list $least $most] {
    set length [expr { sqrt(1.0 + $share * $share) }]
    set along [expr { max(0.0, ($slow + $fast * $share) / $length) }]
    set off [expr { hypot($slow - $along / $length, $fast - $along * $share / $length) }]
    set gap [expr { min($gap, $off) }]
  }
  if { $slow > 0 && $fast >= $least * $slow && $fast <= $most * $slow } {
    set gap 0.0
  }
  return $gap
}

# Delay a net's loads by buffers near a point until the measure comes within the tolerance of its aim at both
# corners. Threshold flavours slow down by different shares at the fast corner, so each buffer takes the size
# that keeps what is still wanted within what the sizes can add, and a last pass tries every size on each again.
proc clock_pad { net loads point aim tolerance measure prefix sizes } {
  global clock_padded
  set db [ord::get_db]
  set masters [lmap size $sizes { $db findMaster $size }]
  set pads {}
  set now [uplevel #0 $measure]
  set shares {}
  while { [clock_miss $now $aim] > $tolerance } {
    set name "${prefix}_[incr clock_padded]"
    set inst [clock_edit { clock_insert $net $loads [lindex $masters end] $name $point }]
    set trials {}
    foreach master $masters {
      $inst swapMaster $master
      set values [uplevel #0 $measure]
      lappend trials [list $master $values]
      if { [llength $pads] == 0 } {
        lassign [lmap {corner value} $values { expr { $value - [dict get $now $corner] } }] slow fast
        lappend shares [expr { $fast / max($slow, 0.1) }]
      }
    }
    set least [tcl::mathfunc::min {*}$shares]
    set most [tcl::mathfunc::max {*}$shares]
    set best {}
    foreach trial $trials {
      lassign $trial master values
      set score [list [clock_reach_gap $values $aim $least $most] [clock_miss $values $aim]]
      if { $best eq "" || [lindex $score 1] <= $tolerance && [lindex $best 2 1] > $tolerance \
          || [lindex $score 0] < [lindex $best 2 0] - 0.5 && [lindex $best 2 1] > $tolerance } {
        set best [list $master $values $score]
      }
    }
    lassign $best master next
    if { [clock_miss $next $aim] >= [clock_miss $now $aim] \
        && [clock_reach_gap $next $aim $least $most] >= [clock_reach_gap $now $aim $least $most] } {
      clock_edit { clock_remove $inst }
      break
    }
    $inst swapMaster $master
    lappend pads $inst
    set net [[$inst findITerm Y] getNet]
    set now $next
  }
  foreach inst $pads {
    set now [clock_best_size $inst $masters $aim $measure]
  }
  return [list [llength $pads] $now]
}

proc clock_best_size { inst masters aim measure } {
  set best {}
  foreach master $masters {
    $inst swapMaster $master
    set values [uplevel #0 $measure]
    if { $best eq "" || [clock_miss $values $aim] < [clock_miss [lindex $best 1] $aim] } {
      set best [list $master $values]
    }
  }
  $inst swapMaster [lindex $best 0]
  return [lindex $best 1]
}

# Give each partition a branch of its own from the tree's root, and delay the branch and the top's own tree
# until each partition's registers and the top's own see the clock at one mean time at every corner
proc balance_block_clocks { } {
  global clock_blocks clock_padded
  set clock_padded 0
  set block [ord::get_db_block]
  set db [ord::get_db]
  set branch_master [$db findMaster $::env(CLOCK_BRANCH_CELL)]
  set stride [ord::microns_to_dbu $::env(CLOCK_BRANCH_STRIDE)]
  set sizes $::env(CLOCK_DELAY_CELLS)
  set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
  if { [info exists ::env(ESTIMATE_RULES_TCL)] } {
    source $::env(ESTIMATE_RULES_TCL)
  }
  bus_rows

  # Put a root buffer at the clock port, ahead of the tree that the tree builder made, and start every branch there
  set ports [lsort -unique [lmap entry $clock_blocks { lindex $entry 2 }]]
  if { [llength $ports] != 1 } {
    utl::error FLW 567 "The partitions' clock pins come from [llength $ports] clock ports, not one."
  }
  set bterm [$block findBTerm [lindex $ports 0]]
  set port_net [$bterm getNet]
  set root [clock_insert $port_net [$port_net getITerms] $branch_master clock_root [bus_center [$bterm getBBox]]]
  set source [[$root findITerm Y] getNet]
  set branches {}
  foreach entry $clock_blocks {
    lassign $entry name pin
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set inst_box [$inst getBBox]

    # Approach the pin from outside the partition's edge that it lies on
    set gap [ord::microns_to_dbu 1.5]
    lassign [bus_center [$iterm getBBox]] x y
    if { $x - [$inst_box xMin] < $gap } {
      set x [expr { [$inst_box xMin] - $gap }]
    } elseif { [$inst_box xMax] - $x < $gap } {
      set x [expr { [$inst_box xMax] + $gap }]
    } elseif { $y - [$inst_box yMin] < $gap } {
      set y [expr { [$inst_box yMin] - $gap }]
    } else {
      set y [expr { [$inst_box yMax] + $gap }]
    }
    set corners [clock_route [clock_location $root] [list $x $y]]

    # Chain buffers evenly along the route, the last beside the pin
    set net $source
    set index 0
    foreach stop [clock_stops $corners $stride] {
      set buffer [odb::dbInst_create $block $branch_master "clock_${name}_[incr index]"]
      set out [odb::dbNet_create $block "clock_${name}_${index}_net"]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      bus_place $buffer {*}$stop
      set net $out
    }
    $iterm connect $net
    lappend branches [list $name $pin $index [[$inst getMaster] getName]]
  }
  estimate_parasitics -placement

  # Aim the top's own registers at the latest that any branch reaches its partition's registers, corner by corner
  set top [clock_top_means 1]
  set aim $top
  foreach branch $branches {
    lassign $branch name pin stages master
    set reach [clock_block_means $name/$pin $master]
    puts "Clock: $name branch of $stages stages reaches the registers at [clock_format $reach] ps"
    dict for {corner value} $reach {
      dict set aim $corner [expr { max([dict get $aim $corner], $value) }]
    }
  }
  puts "Clock: top registers at [clock_format $top] ps, the partitions reached at [clock_format $aim] ps"

  # Delay the top's own tree behind a copy of the root buffer
  set branch_inputs [lmap branch $branches { [$block findInst "clock_[lindex $branch 0]_1"] findITerm A }]
  set tree_loads {}
  foreach iterm [$source getITerms] {
    if { [$iterm getIoType] ne "OUTPUT" && [lsearch -exact $branch_inputs $iterm] < 0 } {
      lappend tree_loads $iterm
    }
  }
  set tree_root [clock_insert $source $tree_loads $branch_master clock_tree_root [clock_location $root]]
  set tree_input [$tree_root findITerm A]

  # Feed the top's own tree through a branch built like the partitions': out to a turn point and back, in stages
  # of the branch cell at most the stride apart, the last stage the tree's root
  if { [info exists ::env(CLOCK_TOP_BRANCH_TURN)] && $::env(CLOCK_TOP_BRANCH_TURN) ne "" } {
    lassign $::env(CLOCK_TOP_BRANCH_TURN) turn_x turn_y
    set turn [list [ord::microns_to_dbu $turn_x] [ord::microns_to_dbu $turn_y]]
    set target [clock_location [[lindex $tree_loads 0] getInst]]
    set corners [concat [clock_route [clock_location $root] $turn] [lrange [clock_route $turn $target] 1 end]]
    set stops [lrange [clock_stops $corners $stride] 0 end-1]
    set net $source
    set index 0
    foreach stop $stops {
      set buffer [odb::dbInst_create $block $branch_master "clock_tree_[incr index]"]
      set out [odb::dbNet_create $block "clock_tree_${index}_net"]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      bus_place $buffer {*}$stop
      set net $out
    }
    if { $index > 0 } {
      $tree_input disconnect
      $tree_input connect $net
      $tree_root setPlacementStatus PLACED
      bus_place $tree_root {*}$target
      set tree_input [[$block findInst clock_tree_1] findITerm A]
    }
    puts "Clock: top's own branch of [expr { $index + 1 }] stages through the turn at $turn_x $turn_y um"
  }
  estimate_parasitics -placement
  lassign [clock_pad $source [list $tree_input] [clock_location $root] $aim $tolerance \
    [list clock_top_means 20] clock_tree_delay $sizes] added
  set top [clock_top_means 1]
  puts "Clock: $added buffers delay the top's own tree to [clock_format $top] ps"

  # Delay each branch ahead of its last stage until the partition's registers meet the top's
  foreach branch $branches {
    lassign $branch name pin stages master
    set last [$block findInst "clock_${name}_$stages"]
    set input [$last findITerm A]
    lassign [clock_pad [$input getNet] [list $input] [clock_location $last] $top $tolerance \
      [list clock_block_means $name/$pin $master] "clock_${name}_delay" $sizes] added reach
    set text "Clock: $name $stages stages and $added delay buffers, registers off the top's by"
    dict for {corner value} $reach {
      append text [format " %+.1f ps at %s" [expr { $value - [dict get $top $corner] }] $corner]
    }
    puts $text
  }
  clock_branch_rule 1
  puts "Clock: [clock_hold_branches] branch and delay buffers held"
}

# Give the root and branch stages the rule of double width and spacing, or take it off again. The detailed router
# writes them at the least width all the same, so the branches are balanced on estimates without the rule.
proc clock_branch_rule { on } {
  set block [ord::get_db_block]
  set rule $::env(CLOCK_BRANCH_RULE)
  if { $on && [$block findNonDefaultRule $rule] eq "NULL" } {
    create_ndr -name $rule -width *2 -spacing *2
  }
  set count 0
  foreach net [$block getNets] {
    if { [regexp {^clock_(root|tree_\d+|u_[a-z]+\d*_\d+)_net$} [$net getName]] } {
      if { $on } {
        assign_ndr -ndr $rule -net [$net getName]
      } else {
        $net setNonDefaultRule NULL
      }
      incr count
    }
  }
  puts "Clock: $count root and branch nets [expr { $on ? "take" : "leave" }] the rule $rule"
}

proc clock_format { values } {
  return [join [lmap {corner value} $values { format "%.1f (%s)" $value $corner }] ", "]
}

# Keep the branches and delays from repair
proc clock_hold_branches { } {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clock_* [$inst getName]] } {
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
      incr held
    }
  }
  return $held
}

# Mean arrival at the top's own registers at each corner
proc clock_top_means { sample } {
  set means [dict create]
  foreach corner $::env(CORNERS) {
    dict set means $corner [clock_top_mean $corner $sample]
  }
  return $means
}

# Mean arrival at a partition's registers at each corner: at its clock pin, and inside by its views
proc clock_block_means { pin master } {
  set means [dict create]
  foreach corner $::env(CORNERS) {
    set slew [clock_slew [get_pins $pin] $corner]
    dict set means $corner [expr { [clock_mid [get_pins $pin] $corner] + [clock_insertion $master $corner $slew] }]
  }
  return $means
}

# Even out the partitions' branches again on the global routes: size the delay buffers afresh, and add or take
# out buffers where sizes alone do not reach the top's registers
proc retune_block_clocks { { rebalance 0 } } {
  global clock_padded
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
  set sizes $::env(CLOCK_DELAY_CELLS)
  set masters [lmap size $sizes { $db findMaster $size }]
  if { [info exists ::env(ESTIMATE_RULES_TCL)] } {
    source $::env(ESTIMATE_RULES_TCL)
  }
  set ::clock_routed 1
  set clock_padded 1000
  bus_rows
  foreach inst [$block getInsts] {
    if { [string match clock_* [$inst getName]] } {
      $inst setDoNotTouch 0
      [[$inst findITerm Y] getNet] setDoNotTouch 0
    }
  }
  clock_branch_rule 0
  clock_refresh
  if { $rebalance } {
    clock_rebalance_top
  }
  set top [clock_top_means 1]
  puts "Clock: on the global routes the top registers are at [clock_format $top] ps"

  # List the partitions first, since taking out a delay buffer below destroys an instance of the block's list
  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend partitions $inst
    }
  }
  foreach inst $partitions {
    set master [$inst getMaster]
    set name [$inst getName]
    set pin ""
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [string match "clock_${name}_*" [[$iterm getNet] getName]] } {
        set pin [[$iterm getMTerm] getName]
      }
    }
    if { $pin eq "" } {
      continue
    }
    set measure [list clock_block_means $name/$pin [$master getName]]
    set now [uplevel #0 $measure]
    set before [clock_miss $now $top]

    # Size the delay buffers, take them out one by one while the branch is late, and add more while it is early
    set pads {}
    set last ""
    set stages 0
    foreach other [$block getInsts] {
      if { [string match "clock_${name}_delay_*" [$other getName]] } {
        lappend pads $other
      } elseif { [regexp "^clock_${name}_(\\d+)\$" [$other getName] -> stage] && $stage > $stages } {
        set stages $stage
        set last $other
      }
    }
    foreach pad $pads {
      set now [clock_best_size $pad $masters $top $measure]
    }
    while { [clock_miss $now $top] > $tolerance && [llength $pads] > 0 \
        && [lindex [dict values $now] 0] > [lindex [dict values $top] 0] } {
      set pad [lindex $pads end]
      clock_edit { clock_remove $pad }
      set pads [lrange $pads 0 end-1]
      set next [uplevel #0 $measure]
      if { [clock_miss $next $top] >= [clock_miss $now $top] } {
        break
      }
      set now $next
    }
    set input [$last findITerm A]
    lassign [clock_pad [$input getNet] [list $input] [clock_location $last] $top $tolerance $measure \
      "clock_${name}_delay" $sizes] added now
    set text "Clock: $name retuned from [format %.1f $before] ps off, $added delay buffers added, now off by"
    dict for {corner value} $now {
      append text [format " %+.1f ps at %s" [expr { $value - [dict get $top $corner] }] $corner]
    }
    puts $text
  }
  clock_branch_rule 1
  puts "Clock: [clock_hold_branches] branch and delay buffers held"
}

# Take every delay buffer out of the branches and the top's own tree, and delay the top's tree again to the latest
# branch on the global routes. The placement estimates at the tree stage put the farthest branch up to 15 ps late.
proc clock_rebalance_top { } {
  set block [ord::get_db_block]
  set pads {}
  foreach inst [$block getInsts] {
    if { [regexp {^clock_(u_[a-z]+\d*|tree)_delay_\d+$} [$inst getName]] } {
      lappend pads $inst
    }
  }
  foreach pad $pads {
    clock_edit { clock_remove $pad }
  }

  # Aim at the latest partition, each reached now through its stages alone
  set aim [clock_top_means 1]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [string match "clock_[$inst getName]_*" [$net getName]] } {
        set reach [clock_block_means [$inst getName]/[[$iterm getMTerm] getName] [$master getName]]
        dict for {corner value} $reach {
          dict set aim $corner [expr { max([dict get $aim $corner], $value) }]
        }
      }
    }
  }
  set tree_root [$block findInst clock_tree_root]
  set input [$tree_root findITerm A]
  lassign [clock_pad [$input getNet] [list $input] [clock_location $tree_root] $aim $::env(CLOCK_BALANCE_TOLERANCE) \
    [list clock_top_means 20] clock_tree_delay $::env(CLOCK_DELAY_CELLS)] added
  puts "Clock: [llength $pads] delay buffers taken out, $added delay the top's own tree toward [clock_format $aim] ps"

  # Count the port budgets from the new mean arrival
  set ::clock_tree_built 1
  read_sdc $::env(LAYOUT_SDC)
  clock_refresh
}
