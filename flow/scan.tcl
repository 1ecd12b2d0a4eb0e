# Scan swap and stitch

proc scan_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 511 "[$block getName] has no port $name, which scan needs."
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc swap_scan_flops { } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_port_net $block scan_en]

  # Swap each plain rising-edge flop for its scan twin of equal drive and threshold
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { [regexp {^DFFHQx4_} $master_name] } {
      utl::error FLW 512 "[$inst getName] is a $master_name, which has no scan twin."
    }
    if { ![regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master_name -> drive suffix] } {
      continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_$suffix"]
    if { $scan_master eq "NULL" } {
      utl::error FLW 513 "No SDFHx${drive}_$suffix to replace $master_name."
    }

    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    set connections {}
    foreach pin {CLK D QN} {
      set iterm [$inst findITerm $pin]
      lappend connections $pin [$iterm getNet]
    }

    # The scan flop has more pins, so build it anew under the old name
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      if { $net ne "NULL" } {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    if { $group ne "NULL" } {
      $group addInst $inst
    }
    incr swapped
  }

  if { $swapped == 0 } {
    utl::error FLW 514 "No flop of [$block getName] was swapped for a scan flop."
  }
  puts "Scan swap: $swapped flops now scan flops on scan_en"
}

proc scan_flop_places { block } {
  set places {}
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set box [$inst getBBox]
    lappend places [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return $places
}

proc remove_dead_drivers { net } {
  set block [ord::get_db_block]
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [llength [$net getBTerms]] > 0 } {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 } {
      continue
    }
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if { $input ne "NULL" && [$iterm isInputSignal] } {
          lappend nets $input
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

proc partition_chain_end { loads chain } {
  # Follow the chain through the partitions that the scan input feeds, to the output that feeds nothing
  set end "NULL"
  set visited {}
  while { [llength $loads] > 0 } {
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    if { ![[$inst getMaster] isBlock] || [$inst getName] in $visited } {
      utl::error FLW 523 "Scan chain $chain runs into [$inst getName], which is no partition."
    }
    lappend visited [$inst getName]
    set end [[$inst findITerm "scan_out\[$chain\]"] getNet]
    if { $end eq "NULL" } {
      utl::error FLW 524 "Scan output $chain of [$inst getName] is open."
    }
    set loads [lmap next [$end getITerms] {
      if { [$next isInputSignal] } { set next } else { continue }
    }]
  }
  return $end
}

proc follow_synchronizers { order } {
  # Put each synchronizer's second stage right behind its first, so that the first feeds nothing else
  if { ![info exists ::env(SCAN_SYNC_FIRST)] } {
    return $order
  }
  foreach pattern $::env(SCAN_SYNC_FIRST) {
    foreach entry $order {
      set inst [lindex $entry 0]
      if { ![string match $pattern [$inst getName]] } {
        continue
      }

      # Find the flop whose D the first stage reaches, through the inverter that a flop with QN alone needs
      set follower ""
      set nets [list [[$inst findITerm QN] getNet]]
      while { $follower eq "" && [llength $nets] > 0 } {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if { $net eq "NULL" } {
          continue
        }
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if { ![$iterm isInputSignal] || $load eq $inst } {
            continue
          }
          if { [[$iterm getMTerm] getName] eq "D" } {
            set follower $load
            break
          }
          if { [regexp {^(BUF|INV|HB)} [[$load getMaster] getName]] } {
            lappend nets [[$load findITerm Y] getNet]
          }
        }
      }
      set at [lsearch -exact -index 0 $order $follower]
      if { $follower eq "" || $at < 0 } {
        utl::error FLW 525 "Synchronizer stage [$inst getName] feeds no scan flop's D, so its second stage is unknown."
      }
      set moved [lindex $order $at]
      set order [lreplace $order $at $at]
      set here [lsearch -exact -index 0 $order $inst]
      set order [linsert $order [expr { $here + 1 }] $moved]
    }
  }
  return $order
}

proc stitch_scan_chains { chains } {
  set block [ord::get_db_block]
  set places [lsort -integer -index 2 [scan_flop_places $block]]
  set total [llength $places]
  if { $total < $chains } {
    utl::error FLW 521 "Only $total scan flops for $chains chains."
  }

  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
  puts $report "chain flops first last end"
  for { set chain 0 } { $chain < $chains } { incr chain } {
    # Take a band of rows, out along its lower half and back along its upper half
    set band [lrange $places [expr { $chain * $total / $chains }] \
      [expr { ($chain + 1) * $total / $chains - 1 }]]
    set half [expr { [llength $band] / 2 }]
    set order [concat \
      [lsort -integer -index 1 [lrange $band 0 [expr { $half - 1 }]]] \
      [lsort -integer -decreasing -index 1 [lrange $band $half end]]]
    set order [follow_synchronizers $order]

    # Take over what the scan input fed, such as the partitions' chains, to hang it behind this level's flops
    set previous [scan_port_net $block "scan_in\[$chain\]"]
    set loads [lmap iterm [$previous getITerms] {
      if { [$iterm isInputSignal] } { set iterm } else { continue }
    }]
    foreach iterm $loads {
      $iterm disconnect
    }

    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if { $previous eq "NULL" } {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $output connect $previous
      }
    }

    set end $previous
    if { [llength $loads] > 0 } {
      foreach iterm $loads {
        $iterm connect $previous
      }
      set end [partition_chain_end $loads $chain]
    }

    # Drive the chain's output port from its end and drop the old tie-off
    set port [$block findBTerm "scan_out\[$chain\]"]
    if { $port eq "NULL" } {
      utl::error FLW 522 "[$block getName] has no port scan_out\[$chain\]."
    }
    set old [$port getNet]
    $port connect $end
    if { $old ne "NULL" && $old ne $end } {
      remove_dead_drivers $old
    }
    puts $report "$chain [llength $order] [[lindex $order 0 0] getName]\
      [[lindex $order end 0] getName] [$end getName]"
  }
  close $report
  puts "Scan stitch: $total flops in $chains chains"
}

proc scan_is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc scan_input_loads { net } {
  return [lmap iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { set iterm } else { continue }
  }]
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_chain_head { block chain } {
  # Follow the scan input through buffers and the partitions' chains to the net of the first own flop
  set net [scan_port_net $block "scan_in\[$chain\]"]
  set partitions {}
  while { 1 } {
    set loads [scan_input_loads $net]
    if { [llength $loads] != 1 } {
      utl::error FLW 531 "Scan chain $chain has [llength $loads] loads on [$net getName], where it needs one."
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SI" } {
      return [list $net $partitions]
    }
    if { [[$inst getMaster] isBlock] && [$inst getName] ni $partitions } {
      lappend partitions [$inst getName]
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    } elseif { [scan_is_buffer $inst] } {
      set net [[$inst findITerm Y] getNet]
    } else {
      set net "NULL"
    }
    if { $net eq "NULL" } {
      utl::error FLW 532 "Scan chain $chain stops at [$inst getName] before it reaches a flop."
    }
  }
}

proc scan_chain_tail { block chain } {
  # Walk back from the scan output through buffers that drive nothing else, to the pin that the new last flop must drive
  set sink [$block findBTerm "scan_out\[$chain\]"]
  if { $sink eq "NULL" || [$sink getNet] eq "NULL" } {
    utl::error FLW 533 "[$block getName] has no connected port scan_out\[$chain\]."
  }
  set net [$sink getNet]
  while { [llength [scan_input_loads $net]] + [llength [$net getBTerms]] == 1 } {
    set driver [scan_driver $net]
    if { $driver eq "NULL" || ![scan_is_buffer [$driver getInst]] } {
      break
    }
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
  }
  return $sink
}

proc scan_previous_flop { iterm } {
  # The flop that feeds a scan input, through buffers
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [scan_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      return $inst
    }
    if { ![scan_is_buffer $inst] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc remove_unloaded_buffers { net } {
  # Drop buffers and tie cells left driving nothing, and whatever fed them alone
  while { $net ne "NULL" && [llength [scan_input_loads $net]] == 0 && [llength [$net getBTerms]] == 0 } {
    set driver [scan_driver $net]
    set next "NULL"
    if { $driver ne "NULL" } {
      set inst [$driver getInst]
      if { [scan_is_buffer $inst] } {
        set next [[$inst findITerm A] getNet]
      } elseif { ![regexp {^TIE} [[$inst getMaster] getName]] } {
        return
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc scan_nearest_first { entries x y } {
  # Start at the flop nearest to x y and take the nearest remaining one each time
  set order {}
  while { [llength $entries] > 0 } {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $entries {
      set distance [expr { abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y) }]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    lappend order $entry
    set entries [lreplace $entries $best $best]
    lassign $entry - x y
  }
  return $order
}

proc scan_shorten { entries start end } {
  # Shorten an open path of {key x y} entries between two fixed points by reversing stretches of it (2-opt).
  # Points must be whole database units, since rounding noise in the gains can undo a reversal and loop forever.
  set points [list $start {*}[lmap entry $entries { lrange $entry 1 2 }] $end]
  set count [llength $entries]
  set improved 1
  while { $improved } {
    set improved 0
    for { set i 1 } { $i < $count } { incr i } {
      lassign [lindex $points [expr { $i - 1 }]] ax ay
      lassign [lindex $points $i] bx by
      for { set j [expr { $i + 1 }] } { $j <= $count } { incr j } {
        lassign [lindex $points $j] cx cy
        lassign [lindex $points [expr { $j + 1 }]] dx dy
        set gain [expr { abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy) \
          - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy) }]
        if { $gain > 0 } {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set entries [lreplace $entries [expr { $i - 1 }] [expr { $j - 1 }] \
            {*}[lreverse [lrange $entries [expr { $i - 1 }] [expr { $j - 1 }]]]]
          lassign [lindex $points $i] bx by
          set improved 1
        }
      }
    }
  }
  return $entries
}

proc scan_sync_first { inst } {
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

proc scan_plain_name { name } {
  return [string map {\\ {}} $name]
}

proc restitch_scan_chains { chains } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Find where each chain enters and leaves this level's own flops
  set heads {}
  set tails {}
  set partitions {}
  for { set chain 0 } { $chain < $chains } { incr chain } {
    lassign [scan_chain_head $block $chain] head crossed
    lappend heads $head
    lappend partitions $crossed
    lappend tails [scan_chain_tail $block $chain]
  }

  # Group the scan flops by their clock leaf net
  set flops {}
  set groups [dict create]
  foreach place [scan_flop_places $block] {
    lassign $place inst x y
    set clock [[$inst findITerm CLK] getNet]
    if { $clock eq "NULL" } {
      utl::error FLW 534 "Scan flop [$inst getName] has no clock."
    }
    set entry [list $inst $x $y [$clock getName]]
    lappend flops $entry
    dict lappend groups [$clock getName] $entry
  }
  set total [llength $flops]
  if { $total < $chains } {
    utl::error FLW 535 "Only $total scan flops for $chains chains."
  }

  # Count the chains' leaf changes and scan wire as placement stitched them
  set changes_before 0
  set wire_before 0
  foreach entry $flops {
    lassign $entry inst x y clock
    set previous [scan_previous_flop [$inst findITerm SI]]
    if { $previous eq "" } {
      continue
    }
    if { [[[$previous findITerm CLK] getNet] getName] ne $clock } {
      incr changes_before
    }
    set box [$previous getBBox]
    set wire_before [expr { $wire_before + abs(([$box xMin] + [$box xMax]) / 2 - $x) \
      + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
  }

  # Measure each group's centre from the edge that holds the scan ports and along that edge
  set die [$block getDieArea]
  set port [[$block findBTerm "scan_out\[0\]"] getBBox]
  set port_x [expr { ([$port xMin] + [$port xMax]) / 2 }]
  set port_y [expr { ([$port yMin] + [$port yMax]) / 2 }]
  set edges [list west [expr { $port_x - [$die xMin] }] east [expr { [$die xMax] - $port_x }] \
    south [expr { $port_y - [$die yMin] }] north [expr { [$die yMax] - $port_y }]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
  set centres {}
  dict for {clock members} $groups {
    set x [expr { round([tcl::mathop::+ {*}[lmap entry $members { lindex $entry 1 }]] / double([llength $members])) }]
    set y [expr { round([tcl::mathop::+ {*}[lmap entry $members { lindex $entry 2 }]] / double([llength $members])) }]
    switch $edge {
      west {
        set from [expr { $x - [$die xMin] }]
        set along $y
      }
      east {
        set from [expr { [$die xMax] - $x }]
        set along $y
      }
      south {
        set from [expr { $y - [$die yMin] }]
        set along $x
      }
      north {
        set from [expr { [$die yMax] - $y }]
        set along $x
      }
    }
    lappend centres [list $clock $x $y $from $along [llength $members]]
  }

  # Deal the groups by flop count into two bands a chain along the port edge, out on one band and back on
  # the next, so that every chain starts and ends near the scan ports
  set bands [expr { 2 * $chains }]
  set rows [lrepeat $bands {}]
  set counted 0
  foreach centre [lsort -real -index 4 $centres] {
    set size [lindex $centre 5]
    set band [expr { min($bands - 1, int(($counted + $size / 2.0) * $bands / $total)) }]
    lset rows $band [concat [lindex $rows $band] [list $centre]]
    incr counted $size
  }
  set path {}
  for { set band 0 } { $band < $bands } { incr band } {
    lappend path {*}[lsort -real [expr { $band % 2 ? "-decreasing" : "-increasing" }] -index 3 [lindex $rows $band]]
  }

  # Run through each group from the last flop of the one before towards the centre of the next
  set order {}
  set here [list $port_x $port_y]
  foreach centre $path next [lrange $path 1 end] {
    set toward [expr { $next eq "" ? [list $port_x $port_y] : [lrange $next 1 2] }]
    set members [scan_nearest_first [dict get $groups [lindex $centre 0]] {*}$here]
    set members [scan_shorten $members $here $toward]
    lappend order {*}$members
    set here [lrange [lindex $members end] 1 2]
  }
  set order [follow_synchronizers $order]

  # Cut the order into chains of equal length, and keep each synchronizer pair inside one chain
  set starts {}
  for { set chain 0 } { $chain <= $chains } { incr chain } {
    lappend starts [expr { $chain * $total / $chains }]
  }
  foreach start [lrange $starts 1 end-1] {
    if { [scan_sync_first [lindex $order [expr { $start - 1 }] 0]] } {
      set moved [lindex $order [expr { $start - 2 }]]
      set order [linsert [lreplace $order [expr { $start - 2 }] [expr { $start - 2 }]] $start $moved]
    }
    if { [scan_sync_first [lindex $order [expr { $start - 1 }] 0]] } {
      utl::error FLW 536 "Scan chain boundary at $start falls behind a synchronizer's first stage."
    }
  }

  # Take the scan inputs off their nets, keeping the nets to clean up afterwards
  set old_nets {}
  foreach entry $order {
    set iterm [[lindex $entry 0] findITerm SI]
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      $iterm disconnect
      if { $net ni $heads } {
        lappend old_nets [$net getName]
      }
    }
  }

  # Stitch each chain from its head net, and move its tail to the new last flop
  set report [open $::env(REPORTS_DIR)/scan_order.txt w]
  puts $report "chain position instance clock"
  set changes 0
  set wire 0
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set position 0
    foreach name [lindex $partitions $chain] {
      set clock [[[$block findInst $name] findITerm clk] getNet]
      puts $report "$chain $position [scan_plain_name $name] [scan_plain_name [$clock getName]]"
      incr position
    }

    set previous [lindex $heads $chain]
    set chain_changes 0
    set last ""
    foreach entry [lrange $order [lindex $starts $chain] [expr { [lindex $starts [expr { $chain + 1 }]] - 1 }]] {
      lassign $entry inst x y clock
      [$inst findITerm SI] connect $previous
      if { $last ne "" } {
        lassign $last - last_x last_y last_clock
        if { $last_clock ne $clock } {
          incr chain_changes
        }
        set wire [expr { $wire + abs($x - $last_x) + abs($y - $last_y) }]
      }
      set last $entry
      puts $report "$chain $position [scan_plain_name [$inst getName]] [scan_plain_name $clock]"
      incr position

      set output [$inst findITerm QN]
      set previous [$output getNet]
      if { $previous eq "NULL" } {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $output connect $previous
      }
    }

    set tail [lindex $tails $chain]
    set old [$tail getNet]
    if { $old ne $previous } {
      $tail disconnect
      $tail connect $previous
      lappend old_nets [$old getName]
    }
    incr changes $chain_changes
    puts "Scan restitch: chain $chain holds [expr { $position - [llength [lindex $partitions $chain]] }] flops\
      with $chain_changes clock leaf changes"
  }
  close $report

  # Remove the buffers and nets that fed the old order alone
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if { $net ne "NULL" } {
      remove_unloaded_buffers $net
    }
  }

  puts [format "Scan restitch: %d flops on %d clock leaves, ports on the %s edge, %d leaf changes (%d before),\
    %.0f um of scan wire between flops (%.0f um before)" $total [dict size $groups] $edge $changes \
    $changes_before [expr { $wire / $dbu }] [expr { $wire_before / double($dbu) }]]
}
