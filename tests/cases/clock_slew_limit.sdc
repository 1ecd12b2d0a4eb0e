# Select slice constraints with a clock slew limit that the tree misses

# Take the slice's own constraints
source constraints/sge_slice.sdc

# Limit clock slew to 20 ps, under what the slice's tree gives, so that the clock slew check must fail
set_max_transition -clock_path 20 [get_clocks clk]
