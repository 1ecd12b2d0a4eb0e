# Before global placement

# Buffer the ports here rather than in the flow's step, so that the nets behind the buffers can be held
set block [ord::get_db_block]
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports {*}[env_var_or_empty BUFFER_PORTS_ARGS]
set port_buffers [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $existing [$inst getName]] } {
    dict set port_buffers [$inst getName] 1
  }
}
puts "Buffered [dict size $port_buffers] ports"

# Keep each bus into or between partitions as one wire from its driver, since repeaters fit only in
# the channels and the strips, and pull the buses off their straight M7 routes
if { [info exists ::env(HOLD_PARTITION_NETS)] } {
  set held 0
  foreach net [$block getNets] {
    set partition 0
    set other 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] getName] in $::env(HOLD_PARTITION_NETS) } {
        set partition 1
      } elseif { ![dict exists $port_buffers [$inst getName]] } {
        set other 1
      }
    }
    if { $partition && !$other } {
      $net setDoNotTouch 1
      incr held
    }
  }

  # Hold the port side of those port buffers too
  dict for {name unused} $port_buffers {
    set nets [lmap iterm [[$block findInst $name] getITerms] {
      if { [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" } {
        $iterm getNet
      } else {
        continue
      }
    }]
    if { [lsearch -exact [lmap net $nets { $net isDoNotTouch }] 1] >= 0 } {
      foreach net $nets {
        if { ![$net isDoNotTouch] } {
          $net setDoNotTouch 1
          incr held
        }
      }
    }
  }
  puts "Held $held nets into or between partitions as they are"
}
