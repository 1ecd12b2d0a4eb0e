# Batch unit sign-off settings of both clocks
[files]
synth = "build/sge_batch/synth/sge_batch.v"
def = "build/sge_batch/final/sge_batch.def"
gds = "build/sge_batch/final/sge_batch.gds"

# Offset table
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["sim/fakeram_256x64.sv"]

# Staging buffer
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["sim/fakeregfile_64x64.sv"]

# Output FIFO of the slices, simulated in the bench around the batch unit
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Outline fixed at RTL freeze (design specification, RTL freeze)
[[goal]]
figure = "die_width_um"
min = 204.875
max = 204.877

[[goal]]
figure = "die_height_um"
min = 48.059
max = 48.061

# Workload run and its steady-state window
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
