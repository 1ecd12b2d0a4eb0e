# Batch unit sign-off
include = "signoff/sge_batch.limits.toml"
design = "designs/sge_batch.json"

[files]
synth = "build/sge_batch/synth/sge_batch.v"
def = "build/sge_batch/final/sge_batch.def"
gds = "build/sge_batch/final/sge_batch.gds"

[[mode]]
name = "func"
sdc = ["constraints/sge_batch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sge_batch.sdc"]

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

# Port budgets from the floorplan, by constraints/budgets.py
[[timing.port]]
name = "ol*"
modes = ["func"]
input_ns = [0.0, 0.454]
output_ns = [0.0, 0.557]

[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 0.399]
output_ns = [0.0, 0.464]

[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 0.477]
output_ns = [0.0, 0.477]

[[timing.port]]
name = "cp_*"
modes = ["func"]
input_ns = [0.0, 0.382]
output_ns = [0.0, 0.477]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.502]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.486]
output_ns = [0.0, 0.531]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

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
