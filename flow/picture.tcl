# Layout picture of a level

# Read the views and the final layout
set platform $::env(PLATFORM_LEF_DIR)
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef] {
  read_lef $platform/$lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set area [list 0 0 $die_width $die_height]
if { [info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne "" } {
  set area $::env(PICTURE_AREA)
}
lassign $area area_x1 area_y1 area_x2 area_y2
set microns_per_pixel [expr {max($area_x2 - $area_x1, $area_y2 - $area_y1) / double($::env(PICTURE_WIDTH))}]
puts "picture: $::env(PICTURE_PNG) at $microns_per_pixel um per pixel"

# Leave out wires, supply straps, fill, taps and the metal of macros and partitions
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
foreach layer [[$block getTech] getLayers] {
  if { [$layer getRoutingLevel] > 0 || [$layer getType] eq "CUT" } {
    gui::set_display_controls "Layers/[$layer getName]" visible false
  }
}

# Draw the given signal layers faintly
foreach layer $::env(PICTURE_WIRE_LAYERS) {
  gui::set_display_controls "Layers/$layer" visible true
  gui::set_display_controls "Layers/$layer" color "#c080ff14"
  gui::set_display_controls "Nets/Signal" visible true
}

# Colour the level's own standard cells, and the macros or partitions with their names
# The viewer can't recolour cells, so they are hidden and drawn as one highlight group,
# which also keeps the picture small.
gui::set_display_controls "Instances/StdCells/*" visible false
set label_size 20
set character_width 0.78
set cells 0
set blocks {}
set marked 0
set mark [expr {[info exists ::env(PICTURE_MARK)] ? $::env(PICTURE_MARK) : ""}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    gui::highlight_inst [$inst getName] 7
    lappend blocks $inst
  } elseif { [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} } {
    if { $mark ne "" && [regexp $mark [$inst getName]] } {
      gui::highlight_inst [$inst getName] 3
      incr marked
    } else {
      gui::highlight_inst [$inst getName] 0
    }
    incr cells
  }
}
if { $mark ne "" } {
  puts "picture: $marked cells of $mark drawn apart"
}
foreach inst $blocks {
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set width [expr {0.9 * [ord::dbu_to_microns [$box getDX]] / $microns_per_pixel}]

  # Break a name that is wider than its instance at the hierarchy dots
  set name [string map {\\ ""} [$inst getName]]
  set lines [list $name]
  if { [string length $name] * $character_width * 12 > $width } {
    set lines [regexp -all -inline {[^.]+\.?} $name]
  }
  set longest [tcl::mathfunc::max {*}[lmap line $lines {string length $line}]]
  set size [expr {max(9, min($label_size, int($width / ($character_width * $longest))))}]
  set pitch [expr {1.3 * $size * $microns_per_pixel}]
  set y [expr {$y + ([llength $lines] - 1) * $pitch / 2}]
  foreach line $lines {
    gui::add_label $x $y $line center white $size
    set y [expr {$y - $pitch}]
  }
}
puts "picture: $cells standard cells and [llength $blocks] blocks"

# Name the keep-out and measure its edges inside the die
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  lassign [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $dbu}] \
    x0 y0 x1 y1
  if { $x0 > 0 } { gui::add_ruler $x0 $y0 $x0 $y1 }
  if { $y0 > 0 } { gui::add_ruler $x0 $y0 $x1 $y0 }
  if { $x1 < $die_width } { gui::add_ruler $x1 $y0 $x1 $y1 }
  if { $y1 < $die_height } { gui::add_ruler $x0 $y1 $x1 $y1 }

  # Put the name above the keep-out where it does not fit inside
  set size [expr {min(16, int(0.9 * ($x1 - $x0) / $microns_per_pixel / ($character_width * 8)))}]
  set y [expr {$y0 + ($y1 - $y0) / 5}]
  if { $size < 10 } {
    set size 10
    set y [expr {$y1 + 3 * $size * $microns_per_pixel}]
  }
  gui::add_label [expr {($x0 + $x1) / 2}] $y "keep-out" center white $size
}

# Measure each channel between two blocks that face each other
if { $::env(PICTURE_CHANNELS) ne "" } {
  set channel [ord::microns_to_dbu $::env(PICTURE_CHANNELS)]
  foreach first $blocks {
    set a [$first getBBox]
    foreach second $blocks {
      set b [$second getBBox]
      set gap_x [expr {[$b xMin] - [$a xMax]}]
      set gap_y [expr {[$b yMin] - [$a yMax]}]
      set low_y [expr {max([$a yMin], [$b yMin])}]
      set high_y [expr {min([$a yMax], [$b yMax])}]
      set low_x [expr {max([$a xMin], [$b xMin])}]
      set high_x [expr {min([$a xMax], [$b xMax])}]
      if { $gap_x > 0 && $gap_x <= $channel && $high_y > $low_y } {
        set y [ord::dbu_to_microns [expr {($low_y + $high_y) / 2}]]
        gui::add_ruler [ord::dbu_to_microns [$a xMax]] $y [ord::dbu_to_microns [$b xMin]] $y
      }
      if { $gap_y > 0 && $gap_y <= $channel && $high_x > $low_x } {
        set x [ord::dbu_to_microns [expr {($low_x + $high_x) / 2}]]
        gui::add_ruler $x [ord::dbu_to_microns [$a yMax]] $x [ord::dbu_to_microns [$b yMin]]
      }
    }
  }
}

# Save the die, or the area asked for
save_image -area $area -resolution $microns_per_pixel $::env(PICTURE_PNG)
exit
