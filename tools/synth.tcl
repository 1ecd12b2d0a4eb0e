# Synthesis of one level

set files [lassign $argv level folder threads]
set_thread_count $threads
file mkdir $folder

# Read the slow corner, LVT first since it sets the units
set kit $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT RVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# Read the SRAM views
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $kit/lib/NLDM/$macro.lib
}

# Bar the cells that the layout flow bars, and every flop without a scan twin of the same output
# Clock gates and scan flops come only from the RTL and from the scan swap after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Keep the flops at LVT and RVT, so that SLVT goes to logic on late paths
set_dont_use {DFFHQN*_ASAP7_75t_SL}

# Take the partitions' timing views once they exist, else keep them as boxes
set partitions {}
if {$level eq "sge_top"} {
  set partitions {sge_slice sge_batch}
}
foreach partition $partitions {
  set view build/$partition/final/${partition}_slow.lib
  if {[file exists $view]} {
    read_liberty $view
  } else {
    read_rtl -blackbox $partition
  }
}

# Read the RTL
read_rtl -top $level {*}$files

# Keep every register of the RTL under its own name and polarity
# The sign-off proof pairs registers by name, and the pack stage's residual copies must stay apart.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constrain
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Synthesize
synthesize -stages $folder/stages
write_netlist $folder/$level.v
write_register_record $folder/registers.tsv

# Report
report_results > $folder/results.txt
report_cell_usage > $folder/cells.txt
report_estimate > $folder/estimate.txt
report_memories > $folder/memories.txt

# Count cells, flops and threshold flavours
set cells 0
set flops 0
set area 0.0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    continue
  }
  incr cells
  set area [expr {$area + [get_property $cell area]}]
  if {[string match DFF* $master]} {
    incr flops
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set summary [open $folder/summary.txt w]
puts $summary [format "level %s\ncells %d\nflops %d\narea_um2 %.1f\nslvt_cells %d\nslvt_percent %.1f" \
  $level $cells $flops $area $slvt $share]
close $summary
puts [format "synthesis: %s %d cells, %d flops, %.1f um2, SLVT %.1f%%" $level $cells $flops $area $share]
