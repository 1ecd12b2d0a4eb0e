# Engine top timing constraints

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

# Give every port 3 ns in shift, and its floorplan budget otherwise
proc sge_budget {budget} {
  if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"} {
    return 3000
  }
  return $budget
}

# Descriptor and completion streams, north edge
set_input_delay {*}$sge_outside -max [sge_budget 489] [get_ports {dsc_valid dsc_data[*] cpl_ready}]
set_output_delay {*}$sge_outside -max [sge_budget 444] [get_ports {dsc_ready cpl_valid cpl_data[*]}]

# Return streams, south edge
set_input_delay {*}$sge_outside -max [sge_budget 311] [get_ports {rr?_valid rr?_data[*] rr?_tag[*]}]
set_output_delay {*}$sge_outside -max [sge_budget 356] [get_ports {rr?_credit}]

# Write port, east edge
set_output_delay {*}$sge_outside -max [sge_budget 356] [get_ports {wr_valid wr_data[*] wr_addr[*]}]
set_input_delay {*}$sge_outside -max [sge_budget 311] [get_ports wr_ready]

# Scan, north edge
set_input_delay {*}$sge_outside -max [sge_budget 311] [get_ports {scan_en scan_in[*]}]

# Give scan_en 225 ps in the flow alone, so that its tree is built within the top's share of each partition's
# scan_en budget (257 ps to a slice, 182 ps to the batch unit), which flat timing holds it to in shift. The flow
# times scan_en at the functional clock into the partitions' views, whose own scan_en paths leave 70 to 185 ps
# beyond their flow delays; at 131 ps, the partitions' delays less the shares, the flow spent that slack on a
# hold buffer in the trunk. Sign-off holds scan_en at 0 in func and times it only in shift.
if {$sge_mode eq "flow"} {
  set_input_delay {*}$sge_outside -max 225 [get_ports scan_en]
}
set_output_delay {*}$sge_outside -max [sge_budget 356] [get_ports {scan_out[*]}]

# Hold budgets, every port from the clock edge
set sge_inputs [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_input_delay {*}$sge_outside -min 0 $sge_inputs
set_output_delay {*}$sge_outside -min 0 [all_outputs]

# Bound the asynchronous reset into its synchronizer by one period, and leave its hold
# unchecked, because the first stage is allowed to resolve in either cycle
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $sge_func_period
set_false_path -hold -from [get_ports rst_n]
