# Engine top sign-off after the descriptor error 7 ECO
# Run from the patched copy, whose partitions' runs read the patched RTL and bench.
include = ["signoff/sge_top.limits.toml", "signoff/sge_top_common.toml"]

[files]
synth = "build/sge_top_eco/synth/sge_top.v"
def = "build/sge_top_eco/final/sge_top.def"
gds = "build/sge_top_eco/final/sge_top.gds"

# Metal-only change on the base top: spares are connected, nothing is placed anew, and M5 and above stay
[frozen]
start = "build/sge_top/final/sge_top.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the change is made in the masks of M1 to M4 and their vias on the signed-off base"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
