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

# Descriptor bits without a field
[[allow]]
what = "unread_input"
names = [
  "dsc_data[10]", "dsc_data[11]", "dsc_data[12]", "dsc_data[13]", "dsc_data[14]", "dsc_data[15]", "dsc_data[16]", "dsc_data[17]",
  "dsc_data[18]", "dsc_data[19]", "dsc_data[20]", "dsc_data[21]", "dsc_data[22]", "dsc_data[23]", "dsc_data[24]", "dsc_data[25]",
  "dsc_data[26]", "dsc_data[27]", "dsc_data[28]", "dsc_data[29]", "dsc_data[30]", "dsc_data[31]", "dsc_data[32]", "dsc_data[33]",
  "dsc_data[34]", "dsc_data[35]", "dsc_data[36]", "dsc_data[37]", "dsc_data[38]", "dsc_data[39]", "dsc_data[40]", "dsc_data[41]",
  "dsc_data[42]", "dsc_data[43]", "dsc_data[44]", "dsc_data[45]", "dsc_data[46]", "dsc_data[47]", "dsc_data[48]", "dsc_data[49]",
  "dsc_data[50]", "dsc_data[51]", "dsc_data[52]", "dsc_data[53]", "dsc_data[54]", "dsc_data[55]", "dsc_data[56]", "dsc_data[57]",
  "dsc_data[58]", "dsc_data[59]", "dsc_data[60]", "dsc_data[61]", "dsc_data[62]", "dsc_data[63]", "dsc_data[74]", "dsc_data[75]",
  "dsc_data[76]", "dsc_data[77]",
]
reason = "bits 77:74 and 63:10 of a descriptor belong to no field, and every kind ignores them"

# Reset port
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous reset port reaches only the two-flop synchronizer"


# Workload run and its steady-state window
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# The partitions' power from their own whole runs (runs/signoff.csv, power_mw), which the top's grid carries
# to their M6 pins
macro_mw.sge_slice = 32.2
macro_mw.sge_batch = 87.5

# Feed points on the M9 straps under each pad of the bump grid that the design specification assumes (each
# rail's bumps 50 um apart with 16 um pads, VDD from 25 um and VSS from 50 um in x and y), three along each
# strap; flow/sge_top/bump_sources.py writes them from the final DEF
sources.VDD = [
  ["M9", 30.116, 20.000], ["M9", 30.116, 25.000], ["M9", 30.116, 30.000], ["M9", 32.180, 20.000],
  ["M9", 32.180, 25.000], ["M9", 32.180, 30.000], ["M9", 27.480, 20.000], ["M9", 27.480, 25.000],
  ["M9", 27.480, 30.000], ["M9", 21.180, 20.000], ["M9", 21.180, 25.000], ["M9", 21.180, 30.000],
  ["M9", 76.180, 20.000], ["M9", 76.180, 25.000], ["M9", 76.180, 30.000], ["M9", 71.480, 20.000],
  ["M9", 71.480, 25.000], ["M9", 71.480, 30.000], ["M9", 131.180, 20.000], ["M9", 131.180, 25.000],
  ["M9", 131.180, 30.000], ["M9", 126.480, 20.000], ["M9", 126.480, 25.000], ["M9", 126.480, 30.000],
  ["M9", 120.180, 20.000], ["M9", 120.180, 25.000], ["M9", 120.180, 30.000], ["M9", 181.480, 20.000],
  ["M9", 181.480, 25.000], ["M9", 181.480, 30.000], ["M9", 175.180, 20.000], ["M9", 175.180, 25.000],
  ["M9", 175.180, 30.000], ["M9", 170.480, 20.000], ["M9", 170.480, 25.000], ["M9", 170.480, 30.000],
  ["M9", 230.180, 20.000], ["M9", 230.180, 25.000], ["M9", 230.180, 30.000], ["M9", 225.480, 20.000],
  ["M9", 225.480, 25.000], ["M9", 225.480, 30.000], ["M9", 219.180, 20.000], ["M9", 219.180, 25.000],
  ["M9", 219.180, 30.000], ["M9", 280.480, 20.000], ["M9", 280.480, 25.000], ["M9", 280.480, 30.000],
  ["M9", 274.180, 20.000], ["M9", 274.180, 25.000], ["M9", 274.180, 30.000], ["M9", 269.480, 20.000],
  ["M9", 269.480, 25.000], ["M9", 269.480, 30.000], ["M9", 329.180, 20.000], ["M9", 329.180, 25.000],
  ["M9", 329.180, 30.000], ["M9", 324.480, 20.000], ["M9", 324.480, 25.000], ["M9", 324.480, 30.000],
  ["M9", 318.180, 20.000], ["M9", 318.180, 25.000], ["M9", 318.180, 30.000], ["M9", 32.180, 70.000],
  ["M9", 32.180, 75.000], ["M9", 32.180, 80.000], ["M9", 27.480, 70.000], ["M9", 27.480, 75.000],
  ["M9", 27.480, 80.000], ["M9", 21.180, 70.000], ["M9", 21.180, 75.000], ["M9", 21.180, 80.000],
  ["M9", 76.180, 70.000], ["M9", 76.180, 75.000], ["M9", 76.180, 80.000], ["M9", 71.480, 70.000],
  ["M9", 71.480, 75.000], ["M9", 71.480, 80.000], ["M9", 131.180, 70.000], ["M9", 131.180, 75.000],
  ["M9", 131.180, 80.000], ["M9", 126.480, 70.000], ["M9", 126.480, 75.000], ["M9", 126.480, 80.000],
  ["M9", 120.180, 70.000], ["M9", 120.180, 75.000], ["M9", 120.180, 80.000], ["M9", 181.480, 70.000],
  ["M9", 181.480, 75.000], ["M9", 181.480, 80.000], ["M9", 175.180, 70.000], ["M9", 175.180, 75.000],
  ["M9", 175.180, 80.000], ["M9", 170.480, 70.000], ["M9", 170.480, 75.000], ["M9", 170.480, 80.000],
  ["M9", 230.180, 70.000], ["M9", 230.180, 75.000], ["M9", 230.180, 80.000], ["M9", 225.480, 70.000],
  ["M9", 225.480, 75.000], ["M9", 225.480, 80.000], ["M9", 219.180, 70.000], ["M9", 219.180, 75.000],
  ["M9", 219.180, 80.000], ["M9", 280.480, 70.000], ["M9", 280.480, 75.000], ["M9", 280.480, 80.000],
  ["M9", 274.180, 70.000], ["M9", 274.180, 75.000], ["M9", 274.180, 80.000], ["M9", 269.480, 70.000],
  ["M9", 269.480, 75.000], ["M9", 269.480, 80.000], ["M9", 329.180, 70.000], ["M9", 329.180, 75.000],
  ["M9", 329.180, 80.000], ["M9", 324.480, 70.000], ["M9", 324.480, 75.000], ["M9", 324.480, 80.000],
  ["M9", 318.180, 70.000], ["M9", 318.180, 75.000], ["M9", 318.180, 80.000], ["M9", 32.180, 120.000],
  ["M9", 32.180, 125.000], ["M9", 32.180, 130.000], ["M9", 27.480, 120.000], ["M9", 27.480, 125.000],
  ["M9", 27.480, 130.000], ["M9", 21.180, 120.000], ["M9", 21.180, 125.000], ["M9", 21.180, 130.000],
  ["M9", 76.180, 120.000], ["M9", 76.180, 125.000], ["M9", 76.180, 130.000], ["M9", 71.480, 120.000],
  ["M9", 71.480, 125.000], ["M9", 71.480, 130.000], ["M9", 131.180, 120.000], ["M9", 131.180, 125.000],
  ["M9", 131.180, 130.000], ["M9", 126.480, 120.000], ["M9", 126.480, 125.000], ["M9", 126.480, 130.000],
  ["M9", 120.180, 120.000], ["M9", 120.180, 125.000], ["M9", 120.180, 130.000], ["M9", 181.480, 120.000],
  ["M9", 181.480, 125.000], ["M9", 181.480, 130.000], ["M9", 175.180, 120.000], ["M9", 175.180, 125.000],
  ["M9", 175.180, 130.000], ["M9", 170.480, 120.000], ["M9", 170.480, 125.000], ["M9", 170.480, 130.000],
  ["M9", 230.180, 120.000], ["M9", 230.180, 125.000], ["M9", 230.180, 130.000], ["M9", 225.480, 120.000],
  ["M9", 225.480, 125.000], ["M9", 225.480, 130.000], ["M9", 219.180, 120.000], ["M9", 219.180, 125.000],
  ["M9", 219.180, 130.000], ["M9", 280.480, 120.000], ["M9", 280.480, 125.000], ["M9", 280.480, 130.000],
  ["M9", 274.180, 120.000], ["M9", 274.180, 125.000], ["M9", 274.180, 130.000], ["M9", 269.480, 120.000],
  ["M9", 269.480, 125.000], ["M9", 269.480, 130.000], ["M9", 329.180, 120.000], ["M9", 329.180, 125.000],
  ["M9", 329.180, 130.000], ["M9", 324.480, 120.000], ["M9", 324.480, 125.000], ["M9", 324.480, 130.000],
  ["M9", 318.180, 120.000], ["M9", 318.180, 125.000], ["M9", 318.180, 130.000], ["M9", 32.180, 170.000],
  ["M9", 32.180, 175.000], ["M9", 32.180, 180.000], ["M9", 27.480, 170.000], ["M9", 27.480, 175.000],
  ["M9", 27.480, 180.000], ["M9", 21.180, 170.000], ["M9", 21.180, 175.000], ["M9", 21.180, 180.000],
  ["M9", 76.180, 170.000], ["M9", 76.180, 175.000], ["M9", 76.180, 180.000], ["M9", 71.480, 170.000],
  ["M9", 71.480, 175.000], ["M9", 71.480, 180.000], ["M9", 131.180, 170.000], ["M9", 131.180, 175.000],
  ["M9", 131.180, 180.000], ["M9", 126.480, 170.000], ["M9", 126.480, 175.000], ["M9", 126.480, 180.000],
  ["M9", 120.180, 170.000], ["M9", 120.180, 175.000], ["M9", 120.180, 180.000], ["M9", 181.480, 170.000],
  ["M9", 181.480, 175.000], ["M9", 181.480, 180.000], ["M9", 175.180, 170.000], ["M9", 175.180, 175.000],
  ["M9", 175.180, 180.000], ["M9", 170.480, 170.000], ["M9", 170.480, 175.000], ["M9", 170.480, 180.000],
  ["M9", 230.180, 170.000], ["M9", 230.180, 175.000], ["M9", 230.180, 180.000], ["M9", 225.480, 170.000],
  ["M9", 225.480, 175.000], ["M9", 225.480, 180.000], ["M9", 219.180, 170.000], ["M9", 219.180, 175.000],
  ["M9", 219.180, 180.000], ["M9", 280.480, 170.000], ["M9", 280.480, 175.000], ["M9", 280.480, 180.000],
  ["M9", 274.180, 170.000], ["M9", 274.180, 175.000], ["M9", 274.180, 180.000], ["M9", 269.480, 170.000],
  ["M9", 269.480, 175.000], ["M9", 269.480, 180.000], ["M9", 329.180, 170.000], ["M9", 329.180, 175.000],
  ["M9", 329.180, 180.000], ["M9", 324.480, 170.000], ["M9", 324.480, 175.000], ["M9", 324.480, 180.000],
  ["M9", 318.180, 170.000], ["M9", 318.180, 175.000], ["M9", 318.180, 180.000], ["M9", 32.180, 220.000],
  ["M9", 32.180, 225.000], ["M9", 32.180, 230.000], ["M9", 27.480, 220.000], ["M9", 27.480, 225.000],
  ["M9", 27.480, 230.000], ["M9", 21.180, 220.000], ["M9", 21.180, 225.000], ["M9", 21.180, 230.000],
  ["M9", 76.180, 220.000], ["M9", 76.180, 225.000], ["M9", 76.180, 230.000], ["M9", 71.480, 220.000],
  ["M9", 71.480, 225.000], ["M9", 71.480, 230.000], ["M9", 131.180, 220.000], ["M9", 131.180, 225.000],
  ["M9", 131.180, 230.000], ["M9", 126.480, 220.000], ["M9", 126.480, 225.000], ["M9", 126.480, 230.000],
  ["M9", 120.180, 220.000], ["M9", 120.180, 225.000], ["M9", 120.180, 230.000], ["M9", 181.480, 220.000],
  ["M9", 181.480, 225.000], ["M9", 181.480, 230.000], ["M9", 175.180, 220.000], ["M9", 175.180, 225.000],
  ["M9", 175.180, 230.000], ["M9", 170.480, 220.000], ["M9", 170.480, 225.000], ["M9", 170.480, 230.000],
  ["M9", 230.180, 220.000], ["M9", 230.180, 225.000], ["M9", 230.180, 230.000], ["M9", 225.480, 220.000],
  ["M9", 225.480, 225.000], ["M9", 225.480, 230.000], ["M9", 219.180, 220.000], ["M9", 219.180, 225.000],
  ["M9", 219.180, 230.000], ["M9", 280.480, 220.000], ["M9", 280.480, 225.000], ["M9", 280.480, 230.000],
  ["M9", 274.180, 220.000], ["M9", 274.180, 225.000], ["M9", 274.180, 230.000], ["M9", 269.480, 220.000],
  ["M9", 269.480, 225.000], ["M9", 269.480, 230.000], ["M9", 329.180, 220.000], ["M9", 329.180, 225.000],
  ["M9", 329.180, 230.000], ["M9", 324.480, 220.000], ["M9", 324.480, 225.000], ["M9", 324.480, 230.000],
  ["M9", 318.180, 220.000], ["M9", 318.180, 225.000], ["M9", 318.180, 230.000], ["M9", 32.180, 270.000],
  ["M9", 32.180, 275.000], ["M9", 32.180, 280.000], ["M9", 27.480, 270.000], ["M9", 27.480, 275.000],
  ["M9", 27.480, 280.000], ["M9", 21.180, 270.000], ["M9", 21.180, 275.000], ["M9", 21.180, 280.000],
  ["M9", 76.180, 270.000], ["M9", 76.180, 275.000], ["M9", 76.180, 280.000], ["M9", 71.480, 270.000],
  ["M9", 71.480, 275.000], ["M9", 71.480, 280.000], ["M9", 131.180, 270.000], ["M9", 131.180, 275.000],
  ["M9", 131.180, 280.000], ["M9", 126.480, 270.000], ["M9", 126.480, 275.000], ["M9", 126.480, 280.000],
  ["M9", 120.180, 270.000], ["M9", 120.180, 275.000], ["M9", 120.180, 280.000], ["M9", 181.480, 270.000],
  ["M9", 181.480, 275.000], ["M9", 181.480, 280.000], ["M9", 175.180, 270.000], ["M9", 175.180, 275.000],
  ["M9", 175.180, 280.000], ["M9", 170.480, 270.000], ["M9", 170.480, 275.000], ["M9", 170.480, 280.000],
  ["M9", 230.180, 270.000], ["M9", 230.180, 275.000], ["M9", 230.180, 280.000], ["M9", 225.480, 270.000],
  ["M9", 225.480, 275.000], ["M9", 225.480, 280.000], ["M9", 219.180, 270.000], ["M9", 219.180, 275.000],
  ["M9", 219.180, 280.000], ["M9", 280.480, 270.000], ["M9", 280.480, 275.000], ["M9", 280.480, 280.000],
  ["M9", 274.180, 270.000], ["M9", 274.180, 275.000], ["M9", 274.180, 280.000], ["M9", 269.480, 270.000],
  ["M9", 269.480, 275.000], ["M9", 269.480, 280.000], ["M9", 329.180, 270.000], ["M9", 329.180, 275.000],
  ["M9", 329.180, 280.000], ["M9", 324.480, 270.000], ["M9", 324.480, 275.000], ["M9", 324.480, 280.000],
  ["M9", 318.180, 270.000], ["M9", 318.180, 275.000], ["M9", 318.180, 280.000], ["M9", 32.180, 320.000],
  ["M9", 27.480, 320.000], ["M9", 21.180, 320.000], ["M9", 76.180, 320.000], ["M9", 71.480, 320.000],
  ["M9", 131.180, 320.000], ["M9", 126.480, 320.000], ["M9", 120.180, 320.000], ["M9", 181.480, 320.000],
  ["M9", 175.180, 320.000], ["M9", 170.480, 320.000], ["M9", 230.180, 320.000], ["M9", 225.480, 320.000],
  ["M9", 219.180, 320.000], ["M9", 280.480, 320.000], ["M9", 274.180, 320.000], ["M9", 269.480, 320.000],
  ["M9", 329.180, 320.000], ["M9", 324.480, 320.000], ["M9", 318.180, 320.000],
]
sources.VSS = [
  ["M9", 52.980, 45.000], ["M9", 52.980, 50.000], ["M9", 52.980, 55.000], ["M9", 46.680, 45.000],
  ["M9", 46.680, 50.000], ["M9", 46.680, 55.000], ["M9", 101.680, 45.000], ["M9", 101.680, 50.000],
  ["M9", 101.680, 55.000], ["M9", 96.980, 45.000], ["M9", 96.980, 50.000], ["M9", 96.980, 55.000],
  ["M9", 156.680, 45.000], ["M9", 156.680, 50.000], ["M9", 156.680, 55.000], ["M9", 151.980, 45.000],
  ["M9", 151.980, 50.000], ["M9", 151.980, 55.000], ["M9", 145.680, 45.000], ["M9", 145.680, 50.000],
  ["M9", 145.680, 55.000], ["M9", 206.980, 45.000], ["M9", 206.980, 50.000], ["M9", 206.980, 55.000],
  ["M9", 200.680, 45.000], ["M9", 200.680, 50.000], ["M9", 200.680, 55.000], ["M9", 195.980, 45.000],
  ["M9", 195.980, 50.000], ["M9", 195.980, 55.000], ["M9", 255.680, 45.000], ["M9", 255.680, 50.000],
  ["M9", 255.680, 55.000], ["M9", 250.980, 45.000], ["M9", 250.980, 50.000], ["M9", 250.980, 55.000],
  ["M9", 244.680, 45.000], ["M9", 244.680, 50.000], ["M9", 244.680, 55.000], ["M9", 305.980, 45.000],
  ["M9", 305.980, 50.000], ["M9", 305.980, 55.000], ["M9", 299.680, 45.000], ["M9", 299.680, 50.000],
  ["M9", 299.680, 55.000], ["M9", 294.980, 45.000], ["M9", 294.980, 50.000], ["M9", 294.980, 55.000],
  ["M9", 52.980, 95.000], ["M9", 52.980, 100.000], ["M9", 52.980, 105.000], ["M9", 46.680, 95.000],
  ["M9", 46.680, 100.000], ["M9", 46.680, 105.000], ["M9", 101.680, 95.000], ["M9", 101.680, 100.000],
  ["M9", 101.680, 105.000], ["M9", 96.980, 95.000], ["M9", 96.980, 100.000], ["M9", 96.980, 105.000],
  ["M9", 156.680, 95.000], ["M9", 156.680, 100.000], ["M9", 156.680, 105.000], ["M9", 151.980, 95.000],
  ["M9", 151.980, 100.000], ["M9", 151.980, 105.000], ["M9", 145.680, 95.000], ["M9", 145.680, 100.000],
  ["M9", 145.680, 105.000], ["M9", 206.980, 95.000], ["M9", 206.980, 100.000], ["M9", 206.980, 105.000],
  ["M9", 200.680, 95.000], ["M9", 200.680, 100.000], ["M9", 200.680, 105.000], ["M9", 195.980, 95.000],
  ["M9", 195.980, 100.000], ["M9", 195.980, 105.000], ["M9", 255.680, 95.000], ["M9", 255.680, 100.000],
  ["M9", 255.680, 105.000], ["M9", 250.980, 95.000], ["M9", 250.980, 100.000], ["M9", 250.980, 105.000],
  ["M9", 244.680, 95.000], ["M9", 244.680, 100.000], ["M9", 244.680, 105.000], ["M9", 305.980, 95.000],
  ["M9", 305.980, 100.000], ["M9", 305.980, 105.000], ["M9", 299.680, 95.000], ["M9", 299.680, 100.000],
  ["M9", 299.680, 105.000], ["M9", 294.980, 95.000], ["M9", 294.980, 100.000], ["M9", 294.980, 105.000],
  ["M9", 52.980, 145.000], ["M9", 52.980, 150.000], ["M9", 52.980, 155.000], ["M9", 46.680, 145.000],
  ["M9", 46.680, 150.000], ["M9", 46.680, 155.000], ["M9", 101.680, 145.000], ["M9", 101.680, 150.000],
  ["M9", 101.680, 155.000], ["M9", 96.980, 145.000], ["M9", 96.980, 150.000], ["M9", 96.980, 155.000],
  ["M9", 156.680, 145.000], ["M9", 156.680, 150.000], ["M9", 156.680, 155.000], ["M9", 151.980, 145.000],
  ["M9", 151.980, 150.000], ["M9", 151.980, 155.000], ["M9", 145.680, 145.000], ["M9", 145.680, 150.000],
  ["M9", 145.680, 155.000], ["M9", 206.980, 145.000], ["M9", 206.980, 150.000], ["M9", 206.980, 155.000],
  ["M9", 200.680, 145.000], ["M9", 200.680, 150.000], ["M9", 200.680, 155.000], ["M9", 195.980, 145.000],
  ["M9", 195.980, 150.000], ["M9", 195.980, 155.000], ["M9", 255.680, 145.000], ["M9", 255.680, 150.000],
  ["M9", 255.680, 155.000], ["M9", 250.980, 145.000], ["M9", 250.980, 150.000], ["M9", 250.980, 155.000],
  ["M9", 244.680, 145.000], ["M9", 244.680, 150.000], ["M9", 244.680, 155.000], ["M9", 305.980, 145.000],
  ["M9", 305.980, 150.000], ["M9", 305.980, 155.000], ["M9", 299.680, 145.000], ["M9", 299.680, 150.000],
  ["M9", 299.680, 155.000], ["M9", 294.980, 145.000], ["M9", 294.980, 150.000], ["M9", 294.980, 155.000],
  ["M9", 52.980, 195.000], ["M9", 52.980, 200.000], ["M9", 52.980, 205.000], ["M9", 46.680, 195.000],
  ["M9", 46.680, 200.000], ["M9", 46.680, 205.000], ["M9", 101.680, 195.000], ["M9", 101.680, 200.000],
  ["M9", 101.680, 205.000], ["M9", 96.980, 195.000], ["M9", 96.980, 200.000], ["M9", 96.980, 205.000],
  ["M9", 156.680, 195.000], ["M9", 156.680, 200.000], ["M9", 156.680, 205.000], ["M9", 151.980, 195.000],
  ["M9", 151.980, 200.000], ["M9", 151.980, 205.000], ["M9", 145.680, 195.000], ["M9", 145.680, 200.000],
  ["M9", 145.680, 205.000], ["M9", 206.980, 195.000], ["M9", 206.980, 200.000], ["M9", 206.980, 205.000],
  ["M9", 200.680, 195.000], ["M9", 200.680, 200.000], ["M9", 200.680, 205.000], ["M9", 195.980, 195.000],
  ["M9", 195.980, 200.000], ["M9", 195.980, 205.000], ["M9", 255.680, 195.000], ["M9", 255.680, 200.000],
  ["M9", 255.680, 205.000], ["M9", 250.980, 195.000], ["M9", 250.980, 200.000], ["M9", 250.980, 205.000],
  ["M9", 244.680, 195.000], ["M9", 244.680, 200.000], ["M9", 244.680, 205.000], ["M9", 305.980, 195.000],
  ["M9", 305.980, 200.000], ["M9", 305.980, 205.000], ["M9", 299.680, 195.000], ["M9", 299.680, 200.000],
  ["M9", 299.680, 205.000], ["M9", 294.980, 195.000], ["M9", 294.980, 200.000], ["M9", 294.980, 205.000],
  ["M9", 52.980, 245.000], ["M9", 52.980, 250.000], ["M9", 52.980, 255.000], ["M9", 46.680, 245.000],
  ["M9", 46.680, 250.000], ["M9", 46.680, 255.000], ["M9", 101.680, 245.000], ["M9", 101.680, 250.000],
  ["M9", 101.680, 255.000], ["M9", 96.980, 245.000], ["M9", 96.980, 250.000], ["M9", 96.980, 255.000],
  ["M9", 156.680, 245.000], ["M9", 156.680, 250.000], ["M9", 156.680, 255.000], ["M9", 151.980, 245.000],
  ["M9", 151.980, 250.000], ["M9", 151.980, 255.000], ["M9", 145.680, 245.000], ["M9", 145.680, 250.000],
  ["M9", 145.680, 255.000], ["M9", 206.980, 245.000], ["M9", 206.980, 250.000], ["M9", 206.980, 255.000],
  ["M9", 200.680, 245.000], ["M9", 200.680, 250.000], ["M9", 200.680, 255.000], ["M9", 195.980, 245.000],
  ["M9", 195.980, 250.000], ["M9", 195.980, 255.000], ["M9", 255.680, 245.000], ["M9", 255.680, 250.000],
  ["M9", 255.680, 255.000], ["M9", 250.980, 245.000], ["M9", 250.980, 250.000], ["M9", 250.980, 255.000],
  ["M9", 244.680, 245.000], ["M9", 244.680, 250.000], ["M9", 244.680, 255.000], ["M9", 305.980, 245.000],
  ["M9", 305.980, 250.000], ["M9", 305.980, 255.000], ["M9", 299.680, 245.000], ["M9", 299.680, 250.000],
  ["M9", 299.680, 255.000], ["M9", 294.980, 245.000], ["M9", 294.980, 250.000], ["M9", 294.980, 255.000],
  ["M9", 52.980, 295.000], ["M9", 52.980, 300.000], ["M9", 52.980, 305.000], ["M9", 46.680, 295.000],
  ["M9", 46.680, 300.000], ["M9", 46.680, 305.000], ["M9", 101.680, 295.000], ["M9", 101.680, 300.000],
  ["M9", 101.680, 305.000], ["M9", 96.980, 295.000], ["M9", 96.980, 300.000], ["M9", 96.980, 305.000],
  ["M9", 156.680, 295.000], ["M9", 156.680, 300.000], ["M9", 156.680, 305.000], ["M9", 151.980, 295.000],
  ["M9", 151.980, 300.000], ["M9", 151.980, 305.000], ["M9", 145.680, 295.000], ["M9", 145.680, 300.000],
  ["M9", 145.680, 305.000], ["M9", 206.980, 295.000], ["M9", 206.980, 300.000], ["M9", 206.980, 305.000],
  ["M9", 200.680, 295.000], ["M9", 200.680, 300.000], ["M9", 200.680, 305.000], ["M9", 195.980, 295.000],
  ["M9", 195.980, 300.000], ["M9", 195.980, 305.000], ["M9", 255.680, 295.000], ["M9", 255.680, 300.000],
  ["M9", 255.680, 305.000], ["M9", 250.980, 295.000], ["M9", 250.980, 300.000], ["M9", 250.980, 305.000],
  ["M9", 244.680, 295.000], ["M9", 244.680, 300.000], ["M9", 244.680, 305.000], ["M9", 305.980, 295.000],
  ["M9", 305.980, 300.000], ["M9", 305.980, 305.000], ["M9", 299.680, 295.000], ["M9", 299.680, 300.000],
  ["M9", 299.680, 305.000], ["M9", 294.980, 295.000], ["M9", 294.980, 300.000], ["M9", 294.980, 305.000],
]
