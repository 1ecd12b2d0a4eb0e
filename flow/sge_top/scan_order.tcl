# Scan chain order at the top: the partitions' chains first, as synthesis linked them, then the top's flops
#
# The shared stitching hangs the partitions' chains behind this level's flops, which rewires each
# partition's first scan_in pin from the scan input port to a top flop. Sign-off compares the
# partitions' pins with the synthesised netlist, so put the partitions' chains back on the scan inputs
# and hang the top's flops behind the last partition's scan_out instead.

proc scan_partition_head { block chain } {
  # The partition scan input of this chain that no partition drives
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set iterm [$inst findITerm "scan_in\[$chain\]"]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set from_partition 0
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] && [[[$other getInst] getMaster] isBlock] } {
        set from_partition 1
      }
    }
    if { !$from_partition } {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_partitions_first { chains } {
  set block [ord::get_db_block]
  set moved 0
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set head [scan_partition_head $block $chain]
    if { $head eq "NULL" } {
      continue
    }
    set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set partition_end [$output_port getNet]
    set top_end [$head getNet]

    # The top flop that the scan input feeds starts the top's part of the chain
    set first [lmap iterm [$input getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" } { set iterm } else { continue }
    }]
    if { [llength $first] != 1 || $partition_end eq "NULL" || $partition_end eq $top_end } {
      utl::error FLW 561 "Scan chain $chain does not run from the top's flops into the partitions."
    }
    set first [lindex $first 0]

    # scan_in port -> partitions -> top flops -> scan_out port
    $head disconnect
    $head connect $input
    $first disconnect
    $first connect $partition_end
    $output_port connect $top_end
    incr moved
  }
  puts "Scan order: $moved chains run through the partitions first, then through the top's flops"
}
