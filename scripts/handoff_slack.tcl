# Worst slacks and unchecked endpoints

# Report the worst slack of all paths, of the paths from inputs and of those to outputs
foreach side {max min} {
  foreach {group filter} [list all {} input [list -from [all_inputs -no_clocks]] output [list -to [all_outputs]]] {
    set slack none
    foreach end [find_timing_paths -path_delay $side {*}$filter] {
      set value [get_property $end slack]
      if {$slack eq "none" || $value < $slack} {
        set slack $value
      }
    }
    puts "handoff: slack $side $group $slack"
  }
}

# List what check_setup finds unconstrained or unclocked
puts "handoff: check_setup begin"
check_setup -verbose
puts "handoff: check_setup end"
