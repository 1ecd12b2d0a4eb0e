# Timing repair in two passes

# Repair setup with the hold cells barred, then hold with them free. The platform's don't-use list bars
# every *xp* cell, the hold cells among them, and a single repair call would also let setup repair and
# sizing use them once they were free. The hold pass takes the layout tool's own options as well.
#
# Setup repair keeps the platform's wire estimates, on which the released setup slack rests. Hold repair
# estimates wires as sign-off extracts them: the platform's heavier wires delay the data paths, and on the
# release layouts they put the flow's hold slack after global routing up to 10.9 ps above sign-off's, against
# 5.6 ps with the extraction rules (run 61). The rules' capacitance is then scaled by layer to sign-off's
# extraction, for hold repair alone, since the fit made setup estimates optimistic. Hold repair pads no path
# below HOLD_SETUP_KEEP of setup slack.
if { [info commands ::repair_timing_both] eq "" } {
  rename ::repair_timing_helper ::repair_timing_both
  proc ::repair_timing_helper { args } {
    ::repair_timing_both -setup {*}$args

    if { [info exists ::repair_before_hold] } {
      uplevel #0 $::repair_before_hold
    }
    source $::env(ESTIMATE_RULES_TCL)
    if { [info exists ::env(ESTIMATE_FIT_TCL)] && $::env(ESTIMATE_FIT_TCL) ne "" } {
      set ::env(ESTIMATE_FIT_RULES) $::env(OBJECTS_DIR)/estimate_fit.rules
      source $::env(ESTIMATE_FIT_TCL)
    }
    estimate_parasitics -$::repair_estimate
    unset_dont_use $::env(HOLD_CELLS)
    set keep [expr { max($::env(SETUP_SLACK_MARGIN), $::env(HOLD_SETUP_KEEP)) }]
    ::repair_timing_both -hold {*}$args -setup_margin $keep {*}$::env(HOLD_REPAIR_ARGS)
    set_dont_use $::env(HOLD_CELLS)
  }
}
