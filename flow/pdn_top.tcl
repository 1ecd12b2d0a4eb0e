# Top power grid

source $::env(PROJECT_FLOW_DIR)/sge_top/supply.tcl

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps for the top's own cells, the M9 straps over the whole die and M8 over the partitions
# Straps that run the die's length need 1 um to their neighbours, by the deck's long-wire rule.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 pairs sit 1 um above the row grid's start: at lower offsets the grid generator drops every VSS stack from
# M6 to M9 in the top's own regions, and leaves their rows fed only along M1 and M2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0

# Lay M9 pairs across the die, wide and narrow in turn: both reach the M6 straps and pins by stacks of five
# columns, which keep M7 under the deck's widest, and the wide ones carry most of the current from the bumps.
# Stripes from separate commands need 2.4 um between them, or the grid generator drops the later one.
# The IR analysis draws a partition's current at its middle on each M6 pin row, so the batch unit, which
# draws the most, gets a run of narrow pairs there, whose stacks take that current within a few microns.
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
foreach {kind left count} [supply_m9_pairs] {
  if { $kind eq "run" } {
    add_pdn_stripe -grid core -layer M9 -width 0.6 -spacing 0.6 -pitch 2.4 -offset [expr { $left - $core_x }] \
      -number_of_straps $count
  } elseif { $kind eq "wide" } {
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch $core_width -offset [expr { $left - $core_x }]
  } else {
    add_pdn_stripe -grid core -layer M9 -width 0.6 -spacing 0.6 -pitch $core_width -offset [expr { $left - $core_x }]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach M9 from the top's M6 straps and from the partitions' M6 pins by stacked vias through M7 and M8
# The stacks keep the deck's spacing on V6 to V8 only at the wider cut pitch, and the wide power rule for V6
# puts its cuts 34 nm apart, under the deck's 45. Five columns of cuts keep each stack's M7 and M8 under the
# deck's widest M7, so that the wide straps reach the partitions' pins too (stacked vias are 8.2 ohm a cut).
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 5 -dont_use_vias {M7_M6widePWR.*}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {sge_slice sge_batch} \
  -halo {1.0 1.0 1.0 1.0}
# M8 over the partitions spreads their current across the M9 straps: 1.6 um wide between their M6 pin rows,
# where it leaves room to every stack (at other offsets the grid generator drops the stacks of one net). The
# top's own regions draw little and reach M9 by their stacks alone.
add_pdn_stripe -grid partitions -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.2
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 5 -dont_use_vias {M7_M6widePWR.*}
