# Select slice sign-off settings of both clocks
[files]
synth = "build/sge_slice/synth/sge_slice.v"
def = "build/sge_slice/final/sge_slice.def"
gds = "build/sge_slice/final/sge_slice.gds"

# Bitmap bank
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["sim/fakeram_256x64.sv"]

# Output FIFO
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["sim/fakeram7_64x256.sv"]

# Staging buffer of the batch unit, simulated in the bench around the slice
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Outline fixed at RTL freeze (design specification, RTL freeze)
[[goal]]
figure = "die_width_um"
min = 138.455
max = 138.457

[[goal]]
figure = "die_height_um"
min = 115.829
max = 115.831

# Workload run and its steady-state window
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
