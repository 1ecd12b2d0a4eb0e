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
      set follower [lindex [lmap iterm [[[$inst findITerm QN] getNet] getITerms] {
        if { [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" } {
          $iterm getInst
        } else { continue }
      }] 0]
      set at [lsearch -exact -index 0 $order $follower]
      if { $follower eq "" || $at < 0 } {
        continue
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
