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

# Feed points on the M9 straps under each pad of the bump grid that the design specification assumes (each
# rail's bumps 50 um apart with 16 um pads, VDD from 25 um and VSS from 50 um in x and y), three along each
# strap; flow/sge_top/bump_sources.py writes them from the final DEF
sources.VDD = [
  ["M9", 30.040, 20.000], ["M9", 30.040, 25.000], ["M9", 30.040, 30.000], ["M9", 25.960, 20.000],
  ["M9", 25.960, 25.000], ["M9", 25.960, 30.000], ["M9", 19.800, 20.000], ["M9", 19.800, 25.000],
  ["M9", 19.800, 30.000], ["M9", 81.240, 20.000], ["M9", 81.240, 25.000], ["M9", 81.240, 30.000],
  ["M9", 77.160, 20.000], ["M9", 77.160, 25.000], ["M9", 77.160, 30.000], ["M9", 71.000, 20.000],
  ["M9", 71.000, 25.000], ["M9", 71.000, 30.000], ["M9", 132.440, 20.000], ["M9", 132.440, 25.000],
  ["M9", 132.440, 30.000], ["M9", 128.360, 20.000], ["M9", 128.360, 25.000], ["M9", 128.360, 30.000],
  ["M9", 122.200, 20.000], ["M9", 122.200, 25.000], ["M9", 122.200, 30.000], ["M9", 118.120, 20.000],
  ["M9", 118.120, 25.000], ["M9", 118.120, 30.000], ["M9", 179.560, 20.000], ["M9", 179.560, 25.000],
  ["M9", 179.560, 30.000], ["M9", 173.400, 20.000], ["M9", 173.400, 25.000], ["M9", 173.400, 30.000],
  ["M9", 169.320, 20.000], ["M9", 169.320, 25.000], ["M9", 169.320, 30.000], ["M9", 230.760, 20.000],
  ["M9", 230.760, 25.000], ["M9", 230.760, 30.000], ["M9", 224.600, 20.000], ["M9", 224.600, 25.000],
  ["M9", 224.600, 30.000], ["M9", 220.520, 20.000], ["M9", 220.520, 25.000], ["M9", 220.520, 30.000],
  ["M9", 281.960, 20.000], ["M9", 281.960, 25.000], ["M9", 281.960, 30.000], ["M9", 275.800, 20.000],
  ["M9", 275.800, 25.000], ["M9", 275.800, 30.000], ["M9", 271.720, 20.000], ["M9", 271.720, 25.000],
  ["M9", 271.720, 30.000], ["M9", 327.000, 20.000], ["M9", 327.000, 25.000], ["M9", 327.000, 30.000],
  ["M9", 322.920, 20.000], ["M9", 322.920, 25.000], ["M9", 322.920, 30.000], ["M9", 30.040, 70.000],
  ["M9", 30.040, 75.000], ["M9", 30.040, 80.000], ["M9", 25.960, 70.000], ["M9", 25.960, 75.000],
  ["M9", 25.960, 80.000], ["M9", 19.800, 70.000], ["M9", 19.800, 75.000], ["M9", 19.800, 80.000],
  ["M9", 81.240, 70.000], ["M9", 81.240, 75.000], ["M9", 81.240, 80.000], ["M9", 77.160, 70.000],
  ["M9", 77.160, 75.000], ["M9", 77.160, 80.000], ["M9", 71.000, 70.000], ["M9", 71.000, 75.000],
  ["M9", 71.000, 80.000], ["M9", 132.440, 70.000], ["M9", 132.440, 75.000], ["M9", 132.440, 80.000],
  ["M9", 128.360, 70.000], ["M9", 128.360, 75.000], ["M9", 128.360, 80.000], ["M9", 122.200, 70.000],
  ["M9", 122.200, 75.000], ["M9", 122.200, 80.000], ["M9", 118.120, 70.000], ["M9", 118.120, 75.000],
  ["M9", 118.120, 80.000], ["M9", 179.560, 70.000], ["M9", 179.560, 75.000], ["M9", 179.560, 80.000],
  ["M9", 173.400, 70.000], ["M9", 173.400, 75.000], ["M9", 173.400, 80.000], ["M9", 169.320, 70.000],
  ["M9", 169.320, 75.000], ["M9", 169.320, 80.000], ["M9", 230.760, 70.000], ["M9", 230.760, 75.000],
  ["M9", 230.760, 80.000], ["M9", 224.600, 70.000], ["M9", 224.600, 75.000], ["M9", 224.600, 80.000],
  ["M9", 220.520, 70.000], ["M9", 220.520, 75.000], ["M9", 220.520, 80.000], ["M9", 281.960, 70.000],
  ["M9", 281.960, 75.000], ["M9", 281.960, 80.000], ["M9", 275.800, 70.000], ["M9", 275.800, 75.000],
  ["M9", 275.800, 80.000], ["M9", 271.720, 70.000], ["M9", 271.720, 75.000], ["M9", 271.720, 80.000],
  ["M9", 327.000, 70.000], ["M9", 327.000, 75.000], ["M9", 327.000, 80.000], ["M9", 322.920, 70.000],
  ["M9", 322.920, 75.000], ["M9", 322.920, 80.000], ["M9", 30.040, 120.000], ["M9", 30.040, 125.000],
  ["M9", 30.040, 130.000], ["M9", 25.960, 120.000], ["M9", 25.960, 125.000], ["M9", 25.960, 130.000],
  ["M9", 19.800, 120.000], ["M9", 19.800, 125.000], ["M9", 19.800, 130.000], ["M9", 81.240, 120.000],
  ["M9", 81.240, 125.000], ["M9", 81.240, 130.000], ["M9", 77.160, 120.000], ["M9", 77.160, 125.000],
  ["M9", 77.160, 130.000], ["M9", 71.000, 120.000], ["M9", 71.000, 125.000], ["M9", 71.000, 130.000],
  ["M9", 132.440, 120.000], ["M9", 132.440, 125.000], ["M9", 132.440, 130.000], ["M9", 128.360, 120.000],
  ["M9", 128.360, 125.000], ["M9", 128.360, 130.000], ["M9", 122.200, 120.000], ["M9", 122.200, 125.000],
  ["M9", 122.200, 130.000], ["M9", 118.120, 120.000], ["M9", 118.120, 125.000], ["M9", 118.120, 130.000],
  ["M9", 179.560, 120.000], ["M9", 179.560, 125.000], ["M9", 179.560, 130.000], ["M9", 173.400, 120.000],
  ["M9", 173.400, 125.000], ["M9", 173.400, 130.000], ["M9", 169.320, 120.000], ["M9", 169.320, 125.000],
  ["M9", 169.320, 130.000], ["M9", 230.760, 120.000], ["M9", 230.760, 125.000], ["M9", 230.760, 130.000],
  ["M9", 224.600, 120.000], ["M9", 224.600, 125.000], ["M9", 224.600, 130.000], ["M9", 220.520, 120.000],
  ["M9", 220.520, 125.000], ["M9", 220.520, 130.000], ["M9", 281.960, 120.000], ["M9", 281.960, 125.000],
  ["M9", 281.960, 130.000], ["M9", 275.800, 120.000], ["M9", 275.800, 125.000], ["M9", 275.800, 130.000],
  ["M9", 271.720, 120.000], ["M9", 271.720, 125.000], ["M9", 271.720, 130.000], ["M9", 327.000, 120.000],
  ["M9", 327.000, 125.000], ["M9", 327.000, 130.000], ["M9", 322.920, 120.000], ["M9", 322.920, 125.000],
  ["M9", 322.920, 130.000], ["M9", 30.040, 170.000], ["M9", 30.040, 175.000], ["M9", 30.040, 180.000],
  ["M9", 25.960, 170.000], ["M9", 25.960, 175.000], ["M9", 25.960, 180.000], ["M9", 19.800, 170.000],
  ["M9", 19.800, 175.000], ["M9", 19.800, 180.000], ["M9", 81.240, 170.000], ["M9", 81.240, 175.000],
  ["M9", 81.240, 180.000], ["M9", 77.160, 170.000], ["M9", 77.160, 175.000], ["M9", 77.160, 180.000],
  ["M9", 71.000, 170.000], ["M9", 71.000, 175.000], ["M9", 71.000, 180.000], ["M9", 132.440, 170.000],
  ["M9", 132.440, 175.000], ["M9", 132.440, 180.000], ["M9", 128.360, 170.000], ["M9", 128.360, 175.000],
  ["M9", 128.360, 180.000], ["M9", 122.200, 170.000], ["M9", 122.200, 175.000], ["M9", 122.200, 180.000],
  ["M9", 118.120, 170.000], ["M9", 118.120, 175.000], ["M9", 118.120, 180.000], ["M9", 179.560, 170.000],
  ["M9", 179.560, 175.000], ["M9", 179.560, 180.000], ["M9", 173.400, 170.000], ["M9", 173.400, 175.000],
  ["M9", 173.400, 180.000], ["M9", 169.320, 170.000], ["M9", 169.320, 175.000], ["M9", 169.320, 180.000],
  ["M9", 230.760, 170.000], ["M9", 230.760, 175.000], ["M9", 230.760, 180.000], ["M9", 224.600, 170.000],
  ["M9", 224.600, 175.000], ["M9", 224.600, 180.000], ["M9", 220.520, 170.000], ["M9", 220.520, 175.000],
  ["M9", 220.520, 180.000], ["M9", 281.960, 170.000], ["M9", 281.960, 175.000], ["M9", 281.960, 180.000],
  ["M9", 275.800, 170.000], ["M9", 275.800, 175.000], ["M9", 275.800, 180.000], ["M9", 271.720, 170.000],
  ["M9", 271.720, 175.000], ["M9", 271.720, 180.000], ["M9", 327.000, 170.000], ["M9", 327.000, 175.000],
  ["M9", 327.000, 180.000], ["M9", 322.920, 170.000], ["M9", 322.920, 175.000], ["M9", 322.920, 180.000],
  ["M9", 30.040, 220.000], ["M9", 30.040, 225.000], ["M9", 30.040, 230.000], ["M9", 25.960, 220.000],
  ["M9", 25.960, 225.000], ["M9", 25.960, 230.000], ["M9", 19.800, 220.000], ["M9", 19.800, 225.000],
  ["M9", 19.800, 230.000], ["M9", 81.240, 220.000], ["M9", 81.240, 225.000], ["M9", 81.240, 230.000],
  ["M9", 77.160, 220.000], ["M9", 77.160, 225.000], ["M9", 77.160, 230.000], ["M9", 71.000, 220.000],
  ["M9", 71.000, 225.000], ["M9", 71.000, 230.000], ["M9", 132.440, 220.000], ["M9", 132.440, 225.000],
  ["M9", 132.440, 230.000], ["M9", 128.360, 220.000], ["M9", 128.360, 225.000], ["M9", 128.360, 230.000],
  ["M9", 122.200, 220.000], ["M9", 122.200, 225.000], ["M9", 122.200, 230.000], ["M9", 118.120, 220.000],
  ["M9", 118.120, 225.000], ["M9", 118.120, 230.000], ["M9", 179.560, 220.000], ["M9", 179.560, 225.000],
  ["M9", 179.560, 230.000], ["M9", 173.400, 220.000], ["M9", 173.400, 225.000], ["M9", 173.400, 230.000],
  ["M9", 169.320, 220.000], ["M9", 169.320, 225.000], ["M9", 169.320, 230.000], ["M9", 230.760, 220.000],
  ["M9", 230.760, 225.000], ["M9", 230.760, 230.000], ["M9", 224.600, 220.000], ["M9", 224.600, 225.000],
  ["M9", 224.600, 230.000], ["M9", 220.520, 220.000], ["M9", 220.520, 225.000], ["M9", 220.520, 230.000],
  ["M9", 281.960, 220.000], ["M9", 281.960, 225.000], ["M9", 281.960, 230.000], ["M9", 275.800, 220.000],
  ["M9", 275.800, 225.000], ["M9", 275.800, 230.000], ["M9", 271.720, 220.000], ["M9", 271.720, 225.000],
  ["M9", 271.720, 230.000], ["M9", 327.000, 220.000], ["M9", 327.000, 225.000], ["M9", 327.000, 230.000],
  ["M9", 322.920, 220.000], ["M9", 322.920, 225.000], ["M9", 322.920, 230.000], ["M9", 30.040, 270.000],
  ["M9", 30.040, 275.000], ["M9", 30.040, 280.000], ["M9", 25.960, 270.000], ["M9", 25.960, 275.000],
  ["M9", 25.960, 280.000], ["M9", 19.800, 270.000], ["M9", 19.800, 275.000], ["M9", 19.800, 280.000],
  ["M9", 81.240, 270.000], ["M9", 81.240, 275.000], ["M9", 81.240, 280.000], ["M9", 77.160, 270.000],
  ["M9", 77.160, 275.000], ["M9", 77.160, 280.000], ["M9", 71.000, 270.000], ["M9", 71.000, 275.000],
  ["M9", 71.000, 280.000], ["M9", 132.440, 270.000], ["M9", 132.440, 275.000], ["M9", 132.440, 280.000],
  ["M9", 128.360, 270.000], ["M9", 128.360, 275.000], ["M9", 128.360, 280.000], ["M9", 122.200, 270.000],
  ["M9", 122.200, 275.000], ["M9", 122.200, 280.000], ["M9", 118.120, 270.000], ["M9", 118.120, 275.000],
  ["M9", 118.120, 280.000], ["M9", 179.560, 270.000], ["M9", 179.560, 275.000], ["M9", 179.560, 280.000],
  ["M9", 173.400, 270.000], ["M9", 173.400, 275.000], ["M9", 173.400, 280.000], ["M9", 169.320, 270.000],
  ["M9", 169.320, 275.000], ["M9", 169.320, 280.000], ["M9", 230.760, 270.000], ["M9", 230.760, 275.000],
  ["M9", 230.760, 280.000], ["M9", 224.600, 270.000], ["M9", 224.600, 275.000], ["M9", 224.600, 280.000],
  ["M9", 220.520, 270.000], ["M9", 220.520, 275.000], ["M9", 220.520, 280.000], ["M9", 281.960, 270.000],
  ["M9", 281.960, 275.000], ["M9", 281.960, 280.000], ["M9", 275.800, 270.000], ["M9", 275.800, 275.000],
  ["M9", 275.800, 280.000], ["M9", 271.720, 270.000], ["M9", 271.720, 275.000], ["M9", 271.720, 280.000],
  ["M9", 327.000, 270.000], ["M9", 327.000, 275.000], ["M9", 327.000, 280.000], ["M9", 322.920, 270.000],
  ["M9", 322.920, 275.000], ["M9", 322.920, 280.000], ["M9", 30.040, 320.000], ["M9", 25.960, 320.000],
  ["M9", 19.800, 320.000], ["M9", 81.240, 320.000], ["M9", 77.160, 320.000], ["M9", 71.000, 320.000],
  ["M9", 132.440, 320.000], ["M9", 128.360, 320.000], ["M9", 122.200, 320.000], ["M9", 118.120, 320.000],
  ["M9", 179.560, 320.000], ["M9", 173.400, 320.000], ["M9", 169.320, 320.000], ["M9", 230.760, 320.000],
  ["M9", 224.600, 320.000], ["M9", 220.520, 320.000], ["M9", 281.960, 320.000], ["M9", 275.800, 320.000],
  ["M9", 271.720, 320.000], ["M9", 327.000, 320.000], ["M9", 322.920, 320.000],
]
sources.VSS = [
  ["M9", 53.880, 45.000], ["M9", 53.880, 50.000], ["M9", 53.880, 55.000], ["M9", 49.800, 45.000],
  ["M9", 49.800, 50.000], ["M9", 49.800, 55.000], ["M9", 43.640, 45.000], ["M9", 43.640, 50.000],
  ["M9", 43.640, 55.000], ["M9", 105.080, 45.000], ["M9", 105.080, 50.000], ["M9", 105.080, 55.000],
  ["M9", 101.000, 45.000], ["M9", 101.000, 50.000], ["M9", 101.000, 55.000], ["M9", 94.840, 45.000],
  ["M9", 94.840, 50.000], ["M9", 94.840, 55.000], ["M9", 156.280, 45.000], ["M9", 156.280, 50.000],
  ["M9", 156.280, 55.000], ["M9", 152.200, 45.000], ["M9", 152.200, 50.000], ["M9", 152.200, 55.000],
  ["M9", 146.040, 45.000], ["M9", 146.040, 50.000], ["M9", 146.040, 55.000], ["M9", 203.400, 45.000],
  ["M9", 203.400, 50.000], ["M9", 203.400, 55.000], ["M9", 197.240, 45.000], ["M9", 197.240, 50.000],
  ["M9", 197.240, 55.000], ["M9", 193.160, 45.000], ["M9", 193.160, 50.000], ["M9", 193.160, 55.000],
  ["M9", 254.600, 45.000], ["M9", 254.600, 50.000], ["M9", 254.600, 55.000], ["M9", 248.440, 45.000],
  ["M9", 248.440, 50.000], ["M9", 248.440, 55.000], ["M9", 244.360, 45.000], ["M9", 244.360, 50.000],
  ["M9", 244.360, 55.000], ["M9", 305.800, 45.000], ["M9", 305.800, 50.000], ["M9", 305.800, 55.000],
  ["M9", 299.640, 45.000], ["M9", 299.640, 50.000], ["M9", 299.640, 55.000], ["M9", 295.560, 45.000],
  ["M9", 295.560, 50.000], ["M9", 295.560, 55.000], ["M9", 53.880, 95.000], ["M9", 53.880, 100.000],
  ["M9", 53.880, 105.000], ["M9", 49.800, 95.000], ["M9", 49.800, 100.000], ["M9", 49.800, 105.000],
  ["M9", 43.640, 95.000], ["M9", 43.640, 100.000], ["M9", 43.640, 105.000], ["M9", 105.080, 95.000],
  ["M9", 105.080, 100.000], ["M9", 105.080, 105.000], ["M9", 101.000, 95.000], ["M9", 101.000, 100.000],
  ["M9", 101.000, 105.000], ["M9", 94.840, 95.000], ["M9", 94.840, 100.000], ["M9", 94.840, 105.000],
  ["M9", 156.280, 95.000], ["M9", 156.280, 100.000], ["M9", 156.280, 105.000], ["M9", 152.200, 95.000],
  ["M9", 152.200, 100.000], ["M9", 152.200, 105.000], ["M9", 146.040, 95.000], ["M9", 146.040, 100.000],
  ["M9", 146.040, 105.000], ["M9", 203.400, 95.000], ["M9", 203.400, 100.000], ["M9", 203.400, 105.000],
  ["M9", 197.240, 95.000], ["M9", 197.240, 100.000], ["M9", 197.240, 105.000], ["M9", 193.160, 95.000],
  ["M9", 193.160, 100.000], ["M9", 193.160, 105.000], ["M9", 254.600, 95.000], ["M9", 254.600, 100.000],
  ["M9", 254.600, 105.000], ["M9", 248.440, 95.000], ["M9", 248.440, 100.000], ["M9", 248.440, 105.000],
  ["M9", 244.360, 95.000], ["M9", 244.360, 100.000], ["M9", 244.360, 105.000], ["M9", 305.800, 95.000],
  ["M9", 305.800, 100.000], ["M9", 305.800, 105.000], ["M9", 299.640, 95.000], ["M9", 299.640, 100.000],
  ["M9", 299.640, 105.000], ["M9", 295.560, 95.000], ["M9", 295.560, 100.000], ["M9", 295.560, 105.000],
  ["M9", 53.880, 145.000], ["M9", 53.880, 150.000], ["M9", 53.880, 155.000], ["M9", 49.800, 145.000],
  ["M9", 49.800, 150.000], ["M9", 49.800, 155.000], ["M9", 43.640, 145.000], ["M9", 43.640, 150.000],
  ["M9", 43.640, 155.000], ["M9", 105.080, 145.000], ["M9", 105.080, 150.000], ["M9", 105.080, 155.000],
  ["M9", 101.000, 145.000], ["M9", 101.000, 150.000], ["M9", 101.000, 155.000], ["M9", 94.840, 145.000],
  ["M9", 94.840, 150.000], ["M9", 94.840, 155.000], ["M9", 156.280, 145.000], ["M9", 156.280, 150.000],
  ["M9", 156.280, 155.000], ["M9", 152.200, 145.000], ["M9", 152.200, 150.000], ["M9", 152.200, 155.000],
  ["M9", 146.040, 145.000], ["M9", 146.040, 150.000], ["M9", 146.040, 155.000], ["M9", 203.400, 145.000],
  ["M9", 203.400, 150.000], ["M9", 203.400, 155.000], ["M9", 197.240, 145.000], ["M9", 197.240, 150.000],
  ["M9", 197.240, 155.000], ["M9", 193.160, 145.000], ["M9", 193.160, 150.000], ["M9", 193.160, 155.000],
  ["M9", 254.600, 145.000], ["M9", 254.600, 150.000], ["M9", 254.600, 155.000], ["M9", 248.440, 145.000],
  ["M9", 248.440, 150.000], ["M9", 248.440, 155.000], ["M9", 244.360, 145.000], ["M9", 244.360, 150.000],
  ["M9", 244.360, 155.000], ["M9", 305.800, 145.000], ["M9", 305.800, 150.000], ["M9", 305.800, 155.000],
  ["M9", 299.640, 145.000], ["M9", 299.640, 150.000], ["M9", 299.640, 155.000], ["M9", 295.560, 145.000],
  ["M9", 295.560, 150.000], ["M9", 295.560, 155.000], ["M9", 53.880, 195.000], ["M9", 53.880, 200.000],
  ["M9", 53.880, 205.000], ["M9", 49.800, 195.000], ["M9", 49.800, 200.000], ["M9", 49.800, 205.000],
  ["M9", 43.640, 195.000], ["M9", 43.640, 200.000], ["M9", 43.640, 205.000], ["M9", 105.080, 195.000],
  ["M9", 105.080, 200.000], ["M9", 105.080, 205.000], ["M9", 101.000, 195.000], ["M9", 101.000, 200.000],
  ["M9", 101.000, 205.000], ["M9", 94.840, 195.000], ["M9", 94.840, 200.000], ["M9", 94.840, 205.000],
  ["M9", 156.280, 195.000], ["M9", 156.280, 200.000], ["M9", 156.280, 205.000], ["M9", 152.200, 195.000],
  ["M9", 152.200, 200.000], ["M9", 152.200, 205.000], ["M9", 146.040, 195.000], ["M9", 146.040, 200.000],
  ["M9", 146.040, 205.000], ["M9", 203.400, 195.000], ["M9", 203.400, 200.000], ["M9", 203.400, 205.000],
  ["M9", 197.240, 195.000], ["M9", 197.240, 200.000], ["M9", 197.240, 205.000], ["M9", 193.160, 195.000],
  ["M9", 193.160, 200.000], ["M9", 193.160, 205.000], ["M9", 254.600, 195.000], ["M9", 254.600, 200.000],
  ["M9", 254.600, 205.000], ["M9", 248.440, 195.000], ["M9", 248.440, 200.000], ["M9", 248.440, 205.000],
  ["M9", 244.360, 195.000], ["M9", 244.360, 200.000], ["M9", 244.360, 205.000], ["M9", 305.800, 195.000],
  ["M9", 305.800, 200.000], ["M9", 305.800, 205.000], ["M9", 299.640, 195.000], ["M9", 299.640, 200.000],
  ["M9", 299.640, 205.000], ["M9", 295.560, 195.000], ["M9", 295.560, 200.000], ["M9", 295.560, 205.000],
  ["M9", 53.880, 245.000], ["M9", 53.880, 250.000], ["M9", 53.880, 255.000], ["M9", 49.800, 245.000],
  ["M9", 49.800, 250.000], ["M9", 49.800, 255.000], ["M9", 43.640, 245.000], ["M9", 43.640, 250.000],
  ["M9", 43.640, 255.000], ["M9", 105.080, 245.000], ["M9", 105.080, 250.000], ["M9", 105.080, 255.000],
  ["M9", 101.000, 245.000], ["M9", 101.000, 250.000], ["M9", 101.000, 255.000], ["M9", 94.840, 245.000],
  ["M9", 94.840, 250.000], ["M9", 94.840, 255.000], ["M9", 156.280, 245.000], ["M9", 156.280, 250.000],
  ["M9", 156.280, 255.000], ["M9", 152.200, 245.000], ["M9", 152.200, 250.000], ["M9", 152.200, 255.000],
  ["M9", 146.040, 245.000], ["M9", 146.040, 250.000], ["M9", 146.040, 255.000], ["M9", 203.400, 245.000],
  ["M9", 203.400, 250.000], ["M9", 203.400, 255.000], ["M9", 197.240, 245.000], ["M9", 197.240, 250.000],
  ["M9", 197.240, 255.000], ["M9", 193.160, 245.000], ["M9", 193.160, 250.000], ["M9", 193.160, 255.000],
  ["M9", 254.600, 245.000], ["M9", 254.600, 250.000], ["M9", 254.600, 255.000], ["M9", 248.440, 245.000],
  ["M9", 248.440, 250.000], ["M9", 248.440, 255.000], ["M9", 244.360, 245.000], ["M9", 244.360, 250.000],
  ["M9", 244.360, 255.000], ["M9", 305.800, 245.000], ["M9", 305.800, 250.000], ["M9", 305.800, 255.000],
  ["M9", 299.640, 245.000], ["M9", 299.640, 250.000], ["M9", 299.640, 255.000], ["M9", 295.560, 245.000],
  ["M9", 295.560, 250.000], ["M9", 295.560, 255.000], ["M9", 53.880, 295.000], ["M9", 53.880, 300.000],
  ["M9", 53.880, 305.000], ["M9", 49.800, 295.000], ["M9", 49.800, 300.000], ["M9", 49.800, 305.000],
  ["M9", 43.640, 295.000], ["M9", 43.640, 300.000], ["M9", 43.640, 305.000], ["M9", 105.080, 295.000],
  ["M9", 105.080, 300.000], ["M9", 105.080, 305.000], ["M9", 101.000, 295.000], ["M9", 101.000, 300.000],
  ["M9", 101.000, 305.000], ["M9", 94.840, 295.000], ["M9", 94.840, 300.000], ["M9", 94.840, 305.000],
  ["M9", 156.280, 295.000], ["M9", 156.280, 300.000], ["M9", 156.280, 305.000], ["M9", 152.200, 295.000],
  ["M9", 152.200, 300.000], ["M9", 152.200, 305.000], ["M9", 146.040, 295.000], ["M9", 146.040, 300.000],
  ["M9", 146.040, 305.000], ["M9", 203.400, 295.000], ["M9", 203.400, 300.000], ["M9", 203.400, 305.000],
  ["M9", 197.240, 295.000], ["M9", 197.240, 300.000], ["M9", 197.240, 305.000], ["M9", 193.160, 295.000],
  ["M9", 193.160, 300.000], ["M9", 193.160, 305.000], ["M9", 254.600, 295.000], ["M9", 254.600, 300.000],
  ["M9", 254.600, 305.000], ["M9", 248.440, 295.000], ["M9", 248.440, 300.000], ["M9", 248.440, 305.000],
  ["M9", 244.360, 295.000], ["M9", 244.360, 300.000], ["M9", 244.360, 305.000], ["M9", 305.800, 295.000],
  ["M9", 305.800, 300.000], ["M9", 305.800, 305.000], ["M9", 299.640, 295.000], ["M9", 299.640, 300.000],
  ["M9", 299.640, 305.000], ["M9", 295.560, 295.000], ["M9", 295.560, 300.000], ["M9", 295.560, 305.000],
]
