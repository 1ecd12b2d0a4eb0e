# Engine top sign-off
include = "signoff/sge_top.limits.toml"
design = "designs/sge_top.json"

[files]
synth = "build/sge_top/synth/sge_top.v"
def = "build/sge_top/final/sge_top.def"
gds = "build/sge_top/final/sge_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/sge_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sge_top.sdc"]

# Select slices, hardened
[[macro]]
name = "sge_slice"
lef = "build/sge_slice/final/sge_slice.lef"
gds = "build/sge_slice/final/sge_slice.gds"
lib = { slow = "build/sge_slice/final/sge_slice_slow.lib", typical = "build/sge_slice/final/sge_slice_typical.lib", fast = "build/sge_slice/final/sge_slice_fast.lib" }

# Batch unit, hardened
[[macro]]
name = "sge_batch"
lef = "build/sge_batch/final/sge_batch.lef"
gds = "build/sge_batch/final/sge_batch.gds"
lib = { slow = "build/sge_batch/final/sge_batch_slow.lib", typical = "build/sge_batch/final/sge_batch_typical.lib", fast = "build/sge_batch/final/sge_batch_fast.lib" }

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Reset port
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous reset port reaches only the two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the scan muxes pass the chain through the synchronizer flops, and reset is not exercised"

# Workload run and its steady-state window
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
