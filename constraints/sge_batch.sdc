# Batch unit timing constraints

# Pick the mode
# Sign-off names func or shift. Synthesis and the layout flow name none and get func with scan_en
# left free, so that the flow also repairs hold on the shift paths.
set sge_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sge_mode $::env(SIGNOFF_MODE)
}

# Core clock
# One layout serves the speed grade's 833 ps and the requirements' 889 ps, so every synthesis, flow
# and sign-off session names its functional period in SGE_PERIOD.
if {![info exists ::env(SGE_PERIOD)]} {
  error "SGE_PERIOD is not set: give the functional period in ps"
}
set sge_func_period $::env(SGE_PERIOD)
set sge_period [expr {$sge_mode eq "shift" ? 10000 : $sge_func_period}]
create_clock -name clk -period $sge_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, since their views are typical only
set sge_srams [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sge_srams
set_timing_derate -late -cell_delay 1.10 $sge_srams

# Hold scan_en low in functional sign-off, so that only the mission paths are timed. Shift leaves it
# free, so that its paths into the scan flops and clock gates are timed at 10 ns against its shift budget.
if {$sge_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set sge_outside [at_mean_arrival clk]

# Take each port's floorplan budget at the period, or in shift 3 ns and the top's share where it faces a die port
# Minimum delays, the same in every mode, are the top's earliest arrivals in flat timing less a margin
proc sge_budget {budgets {shift 3000}} {
  if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"} {
    return $shift
  }
  if {![dict exists $budgets $::sge_func_period]} {
    error "no port budget at a period of $::sge_func_period ps"
  }
  return [dict get $budgets $::sge_func_period]
}

# Output lines of the slices, south edge
set_input_delay {*}$sge_outside -max [sge_budget {889 410 833 382}] [get_ports {ol?_valid ol?_more ol?_data[*] ol?_slot[*] ol?_count[*] ol?_last}]
set_input_delay {*}$sge_outside -min 33 [get_ports {ol?_valid ol?_more ol?_data[*] ol?_slot[*] ol?_count[*] ol?_last}]
set_output_delay {*}$sge_outside -max [sge_budget {889 553 833 525}] [get_ports {ol?_grant}]

# Write port, east edge
set_output_delay {*}$sge_outside -max [sge_budget {889 466 833 466} 3110] [get_ports {wr_valid wr_data[*] wr_addr[*]}]
set_input_delay {*}$sge_outside -max [sge_budget {889 401 833 401} 3090] [get_ports wr_ready]
set_input_delay {*}$sge_outside -min -13 [get_ports wr_ready]

# Batch commands from the top, west edge
set_input_delay {*}$sge_outside -max [sge_budget {889 478 833 450}] [get_ports {bc_valid bc_kind bc_batch[*] bc_slot[*] bc_base[*]}]
set_input_delay {*}$sge_outside -min 0 [get_ports {bc_valid bc_kind bc_batch[*] bc_slot[*] bc_base[*]}]
set_output_delay {*}$sge_outside -max [sge_budget {889 573 833 545}] [get_ports bc_ready]

# Completions to the top, west edge
set_output_delay {*}$sge_outside -max [sge_budget {889 478 833 450}] [get_ports {cp_valid cp_slot[*] cp_batch[*] cp_pad[*] cp_lines[*] cp_elements[*]}]
set_input_delay {*}$sge_outside -max [sge_budget {889 383 833 355}] [get_ports cp_ready]
set_input_delay {*}$sge_outside -min 27 [get_ports cp_ready]

# Reset from the top's distribution register, west edge
set_input_delay {*}$sge_outside -max [sge_budget {889 503 833 475}] [get_ports rst_n]
set_input_delay {*}$sge_outside -min 12 [get_ports rst_n]

# Scan, west edge
set_input_delay {*}$sge_outside -max [sge_budget {889 493 833 493} 3182] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$sge_outside -min 0 [get_ports scan_en]
set_input_delay {*}$sge_outside -min 1 [get_ports {scan_in[*]}]

# Give scan_en its functional budget less 180 ps in the flow alone, where it is left free for hold repair.
# The budget counts from the registers' mean clock arrival, but the clock gates that scan_en reaches are
# clocked about 180 ps earlier, near the root of the tree. Sign-off holds scan_en at 0 in func and times it
# only in shift.
if {$sge_mode eq "flow"} {
  set_input_delay {*}$sge_outside -max 313 [get_ports scan_en]
}
set_output_delay {*}$sge_outside -max [sge_budget {889 538 833 538} 3182] [get_ports {scan_out[*]}]

# Let every output change from the clock edge
set_output_delay {*}$sge_outside -min 0 [all_outputs]
