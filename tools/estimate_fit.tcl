# Capacitance fit of the hold estimate

# Scale the extraction rules' capacitance by routing layer, from release 2.0's sign-off extraction at FF. The
# global-route estimate reads no other per-layer or per-class value while the rules are in force, so the fit
# is a scaled copy of the rules. Clock and signal nets share a layer's scale, so M5 and M6 follow the clock
# nets, which sign-off extracts at about the estimate.
set fit_scales {M2 0.83 M3 0.85 M4 0.88 M5 0.92 M6 1.00}

# Copy the rules with the coupling and fringe columns scaled
set source_rules [open $::env(RCX_RULES)]
set fitted_rules [open $::env(ESTIMATE_FIT_RULES) w]
set layer ""
set scaled [dict create]
while {[gets $source_rules line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "Metal"} {
    set layer [expr {[lindex $words 2] eq "RESOVER" ? "" : "M[lindex $words 1]"}]
  } elseif {[dict exists $fit_scales $layer] && [llength $words] == 4 && [string is double -strict [lindex $words 0]]} {
    set scale [dict get $fit_scales $layer]
    lassign $words distance coupling fringe resistance
    set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
    dict incr scaled $layer
  }
  puts $fitted_rules $line
}
close $source_rules
close $fitted_rules

# Refuse a scale whose layer has no capacitance table in the rules
dict for {layer scale} $fit_scales {
  if {![dict exists $scaled $layer]} {
    error "estimate_fit: no capacitance rows for $layer in $::env(RCX_RULES)"
  }
}

set_extraction_rules_file $::env(ESTIMATE_FIT_RULES)
puts "estimate_fit: rules capacitance scaled on [join [dict keys $scaled] {, }]"
