# Output port buffers of a partition

# Move each output port's buffer onto its pin. Placement leaves the buffers beside their registers, and
# the batch unit's write address buffers then drove 160 um of held wire to the east edge, with 429 ps of
# slew at the top's port buffers. On the pin, the long wire lies before the buffer, where repair can
# split it.
proc move_output_buffers { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" } {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set x [expr { min(max(([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2, [$core xMin]), \
        [$core xMax] - [$master getWidth]) }]
      set y [expr { min(max(([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2, [$core yMin]), \
        [$core yMax] - [$master getHeight]) }]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "Moved $moved output buffers onto their pins"
}
