# Select slice sign-off
include = "signoff/sge_slice.limits.toml"
design = "designs/sge_slice.json"

[files]
synth = "build/sge_slice/synth/sge_slice.v"
def = "build/sge_slice/final/sge_slice.def"
gds = "build/sge_slice/final/sge_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/sge_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sge_slice.sdc"]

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

# Port budgets from the floorplan, by constraints/budgets.py
[[timing.port]]
name = "rr_*"
modes = ["func"]
input_ns = [-0.026, 0.531]
output_ns = [0.0, 0.576]

[[timing.port]]
name = "wq_*"
modes = ["func"]
input_ns = [0.010, 0.569]
output_ns = [0.0, 0.665]

[[timing.port]]
name = "st_*"
modes = ["func"]
output_ns = [0.0, 0.570]

[[timing.port]]
name = "ol_*"
modes = ["func"]
input_ns = [0.075, 0.442]
output_ns = [0.0, 0.545]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.025, 0.594]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.057, 0.566]
output_ns = [0.0, 0.611]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.075, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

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
