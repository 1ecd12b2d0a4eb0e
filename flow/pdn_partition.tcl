# Partition power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps, with the M6 straps as the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
set m6_pitch [expr { [info exists ::env(PDN_M6_PITCH)] ? $::env(PDN_M6_PITCH) : 5.4 }]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 supply bars to the M5 straps that cross them
define_pdn_grid -name srams -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {2.0 2.0 2.0 2.0} -default

# Cross narrow macros with more M5 straps where the level asks for them, since a staging file
# draws its current at one point and a single strap across it left 12 mV of drop at that point
if { [info exists ::env(PDN_MACRO_M5_PITCH)] } {
  add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_MACRO_M5_PITCH) \
    -offset 0.3
  add_pdn_connect -grid srams -layers {M5 M6}
}
add_pdn_connect -grid srams -layers {M4 M5}

# Join the M4 supply bars of turned SRAMs, which then run north-south beside the M5 straps, to the
# M6 straps that cross them
set turned 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270 MXR90 MYR90} } {
    set turned 1
  }
}
if { $turned } {
  define_pdn_grid -name turned_srams -voltage_domains CORE -macro -orient {R90 R270 MXR90 MYR90} \
    -halo {2.0 2.0 2.0 2.0} -default
  add_pdn_connect -grid turned_srams -layers {M4 M6}
}
