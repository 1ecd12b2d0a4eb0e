# Engine top sign-off settings of both clocks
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

# Reset port in shift, whose search takes scan_en as 0 now that the mode leaves it free
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift too the asynchronous reset port reaches only the two-flop synchronizer"

# Outline fixed at RTL freeze (design specification, RTL freeze)
[[goal]]
figure = "die_width_um"
min = 327.167
max = 327.169

[[goal]]
figure = "die_height_um"
min = 320.063
max = 320.065

# Workload run and its steady-state window
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Feed points on the M9 straps under each pad of the bump map that the design specification assumes
# (columns 50 um apart with VDD and VSS alternating every 25 um, one column through the batch unit's
# middle, 16 um pads), three along each strap; flow/sge_top/bump_sources.py writes them from the final DEF
sources.VDD = [
  ["M9", 21.180, 20.530], ["M9", 21.180, 25.530], ["M9", 21.180, 30.530], ["M9", 16.480, 20.530],
  ["M9", 16.480, 25.530], ["M9", 16.480, 30.530], ["M9", 10.180, 20.530], ["M9", 10.180, 25.530],
  ["M9", 10.180, 30.530], ["M9", 71.480, 20.530], ["M9", 71.480, 25.530], ["M9", 71.480, 30.530],
  ["M9", 65.180, 20.530], ["M9", 65.180, 25.530], ["M9", 65.180, 30.530], ["M9", 60.480, 20.530],
  ["M9", 60.480, 25.530], ["M9", 60.480, 30.530], ["M9", 120.180, 20.530], ["M9", 120.180, 25.530],
  ["M9", 120.180, 30.530], ["M9", 115.480, 20.530], ["M9", 115.480, 25.530], ["M9", 115.480, 30.530],
  ["M9", 109.180, 20.530], ["M9", 109.180, 25.530], ["M9", 109.180, 30.530], ["M9", 170.480, 20.530],
  ["M9", 170.480, 25.530], ["M9", 170.480, 30.530], ["M9", 164.180, 20.530], ["M9", 164.180, 25.530],
  ["M9", 164.180, 30.530], ["M9", 159.480, 20.530], ["M9", 159.480, 25.530], ["M9", 159.480, 30.530],
  ["M9", 222.078, 20.530], ["M9", 222.078, 25.530], ["M9", 222.078, 30.530], ["M9", 219.678, 20.530],
  ["M9", 219.678, 25.530], ["M9", 219.678, 30.530], ["M9", 217.278, 20.530], ["M9", 217.278, 25.530],
  ["M9", 217.278, 30.530], ["M9", 214.878, 20.530], ["M9", 214.878, 25.530], ["M9", 214.878, 30.530],
  ["M9", 212.478, 20.530], ["M9", 212.478, 25.530], ["M9", 212.478, 30.530], ["M9", 210.078, 20.530],
  ["M9", 210.078, 25.530], ["M9", 210.078, 30.530], ["M9", 272.678, 20.530], ["M9", 272.678, 25.530],
  ["M9", 272.678, 30.530], ["M9", 267.978, 20.530], ["M9", 267.978, 25.530], ["M9", 267.978, 30.530],
  ["M9", 261.678, 20.530], ["M9", 261.678, 25.530], ["M9", 261.678, 30.530], ["M9", 322.978, 20.530],
  ["M9", 322.978, 25.530], ["M9", 322.978, 30.530], ["M9", 316.678, 20.530], ["M9", 316.678, 25.530],
  ["M9", 316.678, 30.530], ["M9", 311.978, 20.530], ["M9", 311.978, 25.530], ["M9", 311.978, 30.530],
  ["M9", 21.180, 70.530], ["M9", 21.180, 75.530], ["M9", 21.180, 80.530], ["M9", 16.480, 70.530],
  ["M9", 16.480, 75.530], ["M9", 16.480, 80.530], ["M9", 10.180, 70.530], ["M9", 10.180, 75.530],
  ["M9", 10.180, 80.530], ["M9", 71.480, 70.530], ["M9", 71.480, 75.530], ["M9", 71.480, 80.530],
  ["M9", 65.180, 70.530], ["M9", 65.180, 75.530], ["M9", 65.180, 80.530], ["M9", 60.480, 70.530],
  ["M9", 60.480, 75.530], ["M9", 60.480, 80.530], ["M9", 120.180, 70.530], ["M9", 120.180, 75.530],
  ["M9", 120.180, 80.530], ["M9", 115.480, 70.530], ["M9", 115.480, 75.530], ["M9", 115.480, 80.530],
  ["M9", 109.180, 70.530], ["M9", 109.180, 75.530], ["M9", 109.180, 80.530], ["M9", 170.480, 70.530],
  ["M9", 170.480, 75.530], ["M9", 170.480, 80.530], ["M9", 164.180, 70.530], ["M9", 164.180, 75.530],
  ["M9", 164.180, 80.530], ["M9", 159.480, 70.530], ["M9", 159.480, 75.530], ["M9", 159.480, 80.530],
  ["M9", 222.078, 70.530], ["M9", 222.078, 75.530], ["M9", 222.078, 80.530], ["M9", 219.678, 70.530],
  ["M9", 219.678, 75.530], ["M9", 219.678, 80.530], ["M9", 217.278, 70.530], ["M9", 217.278, 75.530],
  ["M9", 217.278, 80.530], ["M9", 214.878, 70.530], ["M9", 214.878, 75.530], ["M9", 214.878, 80.530],
  ["M9", 212.478, 70.530], ["M9", 212.478, 75.530], ["M9", 212.478, 80.530], ["M9", 210.078, 70.530],
  ["M9", 210.078, 75.530], ["M9", 210.078, 80.530], ["M9", 272.678, 70.530], ["M9", 272.678, 75.530],
  ["M9", 272.678, 80.530], ["M9", 267.978, 70.530], ["M9", 267.978, 75.530], ["M9", 267.978, 80.530],
  ["M9", 261.678, 70.530], ["M9", 261.678, 75.530], ["M9", 261.678, 80.530], ["M9", 322.978, 70.530],
  ["M9", 322.978, 75.530], ["M9", 322.978, 80.530], ["M9", 316.678, 70.530], ["M9", 316.678, 75.530],
  ["M9", 316.678, 80.530], ["M9", 311.978, 70.530], ["M9", 311.978, 75.530], ["M9", 311.978, 80.530],
  ["M9", 21.180, 120.530], ["M9", 21.180, 125.530], ["M9", 21.180, 130.530], ["M9", 16.480, 120.530],
  ["M9", 16.480, 125.530], ["M9", 16.480, 130.530], ["M9", 10.180, 120.530], ["M9", 10.180, 125.530],
  ["M9", 10.180, 130.530], ["M9", 71.480, 120.530], ["M9", 71.480, 125.530], ["M9", 71.480, 130.530],
  ["M9", 65.180, 120.530], ["M9", 65.180, 125.530], ["M9", 65.180, 130.530], ["M9", 60.480, 120.530],
  ["M9", 60.480, 125.530], ["M9", 60.480, 130.530], ["M9", 120.180, 120.530], ["M9", 120.180, 125.530],
  ["M9", 120.180, 130.530], ["M9", 115.480, 120.530], ["M9", 115.480, 125.530], ["M9", 115.480, 130.530],
  ["M9", 109.180, 120.530], ["M9", 109.180, 125.530], ["M9", 109.180, 130.530], ["M9", 170.480, 120.530],
  ["M9", 170.480, 125.530], ["M9", 170.480, 130.530], ["M9", 164.180, 120.530], ["M9", 164.180, 125.530],
  ["M9", 164.180, 130.530], ["M9", 159.480, 120.530], ["M9", 159.480, 125.530], ["M9", 159.480, 130.530],
  ["M9", 222.078, 120.530], ["M9", 222.078, 125.530], ["M9", 222.078, 130.530], ["M9", 219.678, 120.530],
  ["M9", 219.678, 125.530], ["M9", 219.678, 130.530], ["M9", 217.278, 120.530], ["M9", 217.278, 125.530],
  ["M9", 217.278, 130.530], ["M9", 214.878, 120.530], ["M9", 214.878, 125.530], ["M9", 214.878, 130.530],
  ["M9", 212.478, 120.530], ["M9", 212.478, 125.530], ["M9", 212.478, 130.530], ["M9", 210.078, 120.530],
  ["M9", 210.078, 125.530], ["M9", 210.078, 130.530], ["M9", 272.678, 120.530], ["M9", 272.678, 125.530],
  ["M9", 272.678, 130.530], ["M9", 267.978, 120.530], ["M9", 267.978, 125.530], ["M9", 267.978, 130.530],
  ["M9", 261.678, 120.530], ["M9", 261.678, 125.530], ["M9", 261.678, 130.530], ["M9", 322.978, 120.530],
  ["M9", 322.978, 125.530], ["M9", 322.978, 130.530], ["M9", 316.678, 120.530], ["M9", 316.678, 125.530],
  ["M9", 316.678, 130.530], ["M9", 311.978, 120.530], ["M9", 311.978, 125.530], ["M9", 311.978, 130.530],
  ["M9", 21.180, 170.530], ["M9", 21.180, 175.530], ["M9", 21.180, 180.530], ["M9", 16.480, 170.530],
  ["M9", 16.480, 175.530], ["M9", 16.480, 180.530], ["M9", 10.180, 170.530], ["M9", 10.180, 175.530],
  ["M9", 10.180, 180.530], ["M9", 71.480, 170.530], ["M9", 71.480, 175.530], ["M9", 71.480, 180.530],
  ["M9", 65.180, 170.530], ["M9", 65.180, 175.530], ["M9", 65.180, 180.530], ["M9", 60.480, 170.530],
  ["M9", 60.480, 175.530], ["M9", 60.480, 180.530], ["M9", 120.180, 170.530], ["M9", 120.180, 175.530],
  ["M9", 120.180, 180.530], ["M9", 115.480, 170.530], ["M9", 115.480, 175.530], ["M9", 115.480, 180.530],
  ["M9", 109.180, 170.530], ["M9", 109.180, 175.530], ["M9", 109.180, 180.530], ["M9", 170.480, 170.530],
  ["M9", 170.480, 175.530], ["M9", 170.480, 180.530], ["M9", 164.180, 170.530], ["M9", 164.180, 175.530],
  ["M9", 164.180, 180.530], ["M9", 159.480, 170.530], ["M9", 159.480, 175.530], ["M9", 159.480, 180.530],
  ["M9", 222.078, 170.530], ["M9", 222.078, 175.530], ["M9", 222.078, 180.530], ["M9", 219.678, 170.530],
  ["M9", 219.678, 175.530], ["M9", 219.678, 180.530], ["M9", 217.278, 170.530], ["M9", 217.278, 175.530],
  ["M9", 217.278, 180.530], ["M9", 214.878, 170.530], ["M9", 214.878, 175.530], ["M9", 214.878, 180.530],
  ["M9", 212.478, 170.530], ["M9", 212.478, 175.530], ["M9", 212.478, 180.530], ["M9", 210.078, 170.530],
  ["M9", 210.078, 175.530], ["M9", 210.078, 180.530], ["M9", 272.678, 170.530], ["M9", 272.678, 175.530],
  ["M9", 272.678, 180.530], ["M9", 267.978, 170.530], ["M9", 267.978, 175.530], ["M9", 267.978, 180.530],
  ["M9", 261.678, 170.530], ["M9", 261.678, 175.530], ["M9", 261.678, 180.530], ["M9", 322.978, 170.530],
  ["M9", 322.978, 175.530], ["M9", 322.978, 180.530], ["M9", 316.678, 170.530], ["M9", 316.678, 175.530],
  ["M9", 316.678, 180.530], ["M9", 311.978, 170.530], ["M9", 311.978, 175.530], ["M9", 311.978, 180.530],
  ["M9", 21.180, 220.530], ["M9", 21.180, 225.530], ["M9", 21.180, 230.530], ["M9", 16.480, 220.530],
  ["M9", 16.480, 225.530], ["M9", 16.480, 230.530], ["M9", 10.180, 220.530], ["M9", 10.180, 225.530],
  ["M9", 10.180, 230.530], ["M9", 71.480, 220.530], ["M9", 71.480, 225.530], ["M9", 71.480, 230.530],
  ["M9", 65.180, 220.530], ["M9", 65.180, 225.530], ["M9", 65.180, 230.530], ["M9", 60.480, 220.530],
  ["M9", 60.480, 225.530], ["M9", 60.480, 230.530], ["M9", 120.180, 220.530], ["M9", 120.180, 225.530],
  ["M9", 120.180, 230.530], ["M9", 115.480, 220.530], ["M9", 115.480, 225.530], ["M9", 115.480, 230.530],
  ["M9", 109.180, 220.530], ["M9", 109.180, 225.530], ["M9", 109.180, 230.530], ["M9", 170.480, 220.530],
  ["M9", 170.480, 225.530], ["M9", 170.480, 230.530], ["M9", 164.180, 220.530], ["M9", 164.180, 225.530],
  ["M9", 164.180, 230.530], ["M9", 159.480, 220.530], ["M9", 159.480, 225.530], ["M9", 159.480, 230.530],
  ["M9", 222.078, 220.530], ["M9", 222.078, 225.530], ["M9", 222.078, 230.530], ["M9", 219.678, 220.530],
  ["M9", 219.678, 225.530], ["M9", 219.678, 230.530], ["M9", 217.278, 220.530], ["M9", 217.278, 225.530],
  ["M9", 217.278, 230.530], ["M9", 214.878, 220.530], ["M9", 214.878, 225.530], ["M9", 214.878, 230.530],
  ["M9", 212.478, 220.530], ["M9", 212.478, 225.530], ["M9", 212.478, 230.530], ["M9", 210.078, 220.530],
  ["M9", 210.078, 225.530], ["M9", 210.078, 230.530], ["M9", 272.678, 220.530], ["M9", 272.678, 225.530],
  ["M9", 272.678, 230.530], ["M9", 267.978, 220.530], ["M9", 267.978, 225.530], ["M9", 267.978, 230.530],
  ["M9", 261.678, 220.530], ["M9", 261.678, 225.530], ["M9", 261.678, 230.530], ["M9", 322.978, 220.530],
  ["M9", 322.978, 225.530], ["M9", 322.978, 230.530], ["M9", 316.678, 220.530], ["M9", 316.678, 225.530],
  ["M9", 316.678, 230.530], ["M9", 311.978, 220.530], ["M9", 311.978, 225.530], ["M9", 311.978, 230.530],
  ["M9", 21.180, 270.530], ["M9", 21.180, 275.530], ["M9", 21.180, 280.530], ["M9", 16.480, 270.530],
  ["M9", 16.480, 275.530], ["M9", 16.480, 280.530], ["M9", 10.180, 270.530], ["M9", 10.180, 275.530],
  ["M9", 10.180, 280.530], ["M9", 71.480, 270.530], ["M9", 71.480, 275.530], ["M9", 71.480, 280.530],
  ["M9", 65.180, 270.530], ["M9", 65.180, 275.530], ["M9", 65.180, 280.530], ["M9", 60.480, 270.530],
  ["M9", 60.480, 275.530], ["M9", 60.480, 280.530], ["M9", 120.180, 270.530], ["M9", 120.180, 275.530],
  ["M9", 120.180, 280.530], ["M9", 115.480, 270.530], ["M9", 115.480, 275.530], ["M9", 115.480, 280.530],
  ["M9", 109.180, 270.530], ["M9", 109.180, 275.530], ["M9", 109.180, 280.530], ["M9", 170.480, 270.530],
  ["M9", 170.480, 275.530], ["M9", 170.480, 280.530], ["M9", 164.180, 270.530], ["M9", 164.180, 275.530],
  ["M9", 164.180, 280.530], ["M9", 159.480, 270.530], ["M9", 159.480, 275.530], ["M9", 159.480, 280.530],
  ["M9", 222.078, 270.530], ["M9", 222.078, 275.530], ["M9", 222.078, 280.530], ["M9", 219.678, 270.530],
  ["M9", 219.678, 275.530], ["M9", 219.678, 280.530], ["M9", 217.278, 270.530], ["M9", 217.278, 275.530],
  ["M9", 217.278, 280.530], ["M9", 214.878, 270.530], ["M9", 214.878, 275.530], ["M9", 214.878, 280.530],
  ["M9", 212.478, 270.530], ["M9", 212.478, 275.530], ["M9", 212.478, 280.530], ["M9", 210.078, 270.530],
  ["M9", 210.078, 275.530], ["M9", 210.078, 280.530], ["M9", 272.678, 270.530], ["M9", 272.678, 275.530],
  ["M9", 272.678, 280.530], ["M9", 267.978, 270.530], ["M9", 267.978, 275.530], ["M9", 267.978, 280.530],
  ["M9", 261.678, 270.530], ["M9", 261.678, 275.530], ["M9", 261.678, 280.530], ["M9", 322.978, 270.530],
  ["M9", 322.978, 275.530], ["M9", 322.978, 280.530], ["M9", 316.678, 270.530], ["M9", 316.678, 275.530],
  ["M9", 316.678, 280.530], ["M9", 311.978, 270.530], ["M9", 311.978, 275.530], ["M9", 311.978, 280.530],
]
sources.VSS = [
  ["M9", 19.980, 5.530], ["M9", 13.680, 5.530], ["M9", 8.980, 5.530], ["M9", 68.680, 5.530],
  ["M9", 63.980, 5.530], ["M9", 123.680, 5.530], ["M9", 118.980, 5.530], ["M9", 112.680, 5.530],
  ["M9", 173.980, 5.530], ["M9", 167.680, 5.530], ["M9", 162.980, 5.530], ["M9", 223.278, 5.530],
  ["M9", 220.878, 5.530], ["M9", 218.478, 5.530], ["M9", 216.078, 5.530], ["M9", 213.678, 5.530],
  ["M9", 211.278, 5.530], ["M9", 271.478, 5.530], ["M9", 265.178, 5.530], ["M9", 260.478, 5.530],
  ["M9", 320.178, 5.530], ["M9", 315.478, 5.530], ["M9", 19.980, 45.530], ["M9", 19.980, 50.530],
  ["M9", 19.980, 55.530], ["M9", 13.680, 45.530], ["M9", 13.680, 50.530], ["M9", 13.680, 55.530],
  ["M9", 8.980, 45.530], ["M9", 8.980, 50.530], ["M9", 8.980, 55.530], ["M9", 68.680, 45.530],
  ["M9", 68.680, 50.530], ["M9", 68.680, 55.530], ["M9", 63.980, 45.530], ["M9", 63.980, 50.530],
  ["M9", 63.980, 55.530], ["M9", 123.680, 45.530], ["M9", 123.680, 50.530], ["M9", 123.680, 55.530],
  ["M9", 118.980, 45.530], ["M9", 118.980, 50.530], ["M9", 118.980, 55.530], ["M9", 112.680, 45.530],
  ["M9", 112.680, 50.530], ["M9", 112.680, 55.530], ["M9", 173.980, 45.530], ["M9", 173.980, 50.530],
  ["M9", 173.980, 55.530], ["M9", 167.680, 45.530], ["M9", 167.680, 50.530], ["M9", 167.680, 55.530],
  ["M9", 162.980, 45.530], ["M9", 162.980, 50.530], ["M9", 162.980, 55.530], ["M9", 223.278, 45.530],
  ["M9", 223.278, 50.530], ["M9", 223.278, 55.530], ["M9", 220.878, 45.530], ["M9", 220.878, 50.530],
  ["M9", 220.878, 55.530], ["M9", 218.478, 45.530], ["M9", 218.478, 50.530], ["M9", 218.478, 55.530],
  ["M9", 216.078, 45.530], ["M9", 216.078, 50.530], ["M9", 216.078, 55.530], ["M9", 213.678, 45.530],
  ["M9", 213.678, 50.530], ["M9", 213.678, 55.530], ["M9", 211.278, 45.530], ["M9", 211.278, 50.530],
  ["M9", 211.278, 55.530], ["M9", 271.478, 45.530], ["M9", 271.478, 50.530], ["M9", 271.478, 55.530],
  ["M9", 265.178, 45.530], ["M9", 265.178, 50.530], ["M9", 265.178, 55.530], ["M9", 260.478, 45.530],
  ["M9", 260.478, 50.530], ["M9", 260.478, 55.530], ["M9", 320.178, 45.530], ["M9", 320.178, 50.530],
  ["M9", 320.178, 55.530], ["M9", 315.478, 45.530], ["M9", 315.478, 50.530], ["M9", 315.478, 55.530],
  ["M9", 19.980, 95.530], ["M9", 19.980, 100.530], ["M9", 19.980, 105.530], ["M9", 13.680, 95.530],
  ["M9", 13.680, 100.530], ["M9", 13.680, 105.530], ["M9", 8.980, 95.530], ["M9", 8.980, 100.530],
  ["M9", 8.980, 105.530], ["M9", 68.680, 95.530], ["M9", 68.680, 100.530], ["M9", 68.680, 105.530],
  ["M9", 63.980, 95.530], ["M9", 63.980, 100.530], ["M9", 63.980, 105.530], ["M9", 123.680, 95.530],
  ["M9", 123.680, 100.530], ["M9", 123.680, 105.530], ["M9", 118.980, 95.530], ["M9", 118.980, 100.530],
  ["M9", 118.980, 105.530], ["M9", 112.680, 95.530], ["M9", 112.680, 100.530], ["M9", 112.680, 105.530],
  ["M9", 173.980, 95.530], ["M9", 173.980, 100.530], ["M9", 173.980, 105.530], ["M9", 167.680, 95.530],
  ["M9", 167.680, 100.530], ["M9", 167.680, 105.530], ["M9", 162.980, 95.530], ["M9", 162.980, 100.530],
  ["M9", 162.980, 105.530], ["M9", 223.278, 95.530], ["M9", 223.278, 100.530], ["M9", 223.278, 105.530],
  ["M9", 220.878, 95.530], ["M9", 220.878, 100.530], ["M9", 220.878, 105.530], ["M9", 218.478, 95.530],
  ["M9", 218.478, 100.530], ["M9", 218.478, 105.530], ["M9", 216.078, 95.530], ["M9", 216.078, 100.530],
  ["M9", 216.078, 105.530], ["M9", 213.678, 95.530], ["M9", 213.678, 100.530], ["M9", 213.678, 105.530],
  ["M9", 211.278, 95.530], ["M9", 211.278, 100.530], ["M9", 211.278, 105.530], ["M9", 271.478, 95.530],
  ["M9", 271.478, 100.530], ["M9", 271.478, 105.530], ["M9", 265.178, 95.530], ["M9", 265.178, 100.530],
  ["M9", 265.178, 105.530], ["M9", 260.478, 95.530], ["M9", 260.478, 100.530], ["M9", 260.478, 105.530],
  ["M9", 320.178, 95.530], ["M9", 320.178, 100.530], ["M9", 320.178, 105.530], ["M9", 315.478, 95.530],
  ["M9", 315.478, 100.530], ["M9", 315.478, 105.530], ["M9", 19.980, 145.530], ["M9", 19.980, 150.530],
  ["M9", 19.980, 155.530], ["M9", 13.680, 145.530], ["M9", 13.680, 150.530], ["M9", 13.680, 155.530],
  ["M9", 8.980, 145.530], ["M9", 8.980, 150.530], ["M9", 8.980, 155.530], ["M9", 68.680, 145.530],
  ["M9", 68.680, 150.530], ["M9", 68.680, 155.530], ["M9", 63.980, 145.530], ["M9", 63.980, 150.530],
  ["M9", 63.980, 155.530], ["M9", 123.680, 145.530], ["M9", 123.680, 150.530], ["M9", 123.680, 155.530],
  ["M9", 118.980, 145.530], ["M9", 118.980, 150.530], ["M9", 118.980, 155.530], ["M9", 112.680, 145.530],
  ["M9", 112.680, 150.530], ["M9", 112.680, 155.530], ["M9", 173.980, 145.530], ["M9", 173.980, 150.530],
  ["M9", 173.980, 155.530], ["M9", 167.680, 145.530], ["M9", 167.680, 150.530], ["M9", 167.680, 155.530],
  ["M9", 162.980, 145.530], ["M9", 162.980, 150.530], ["M9", 162.980, 155.530], ["M9", 223.278, 145.530],
  ["M9", 223.278, 150.530], ["M9", 223.278, 155.530], ["M9", 220.878, 145.530], ["M9", 220.878, 150.530],
  ["M9", 220.878, 155.530], ["M9", 218.478, 145.530], ["M9", 218.478, 150.530], ["M9", 218.478, 155.530],
  ["M9", 216.078, 145.530], ["M9", 216.078, 150.530], ["M9", 216.078, 155.530], ["M9", 213.678, 145.530],
  ["M9", 213.678, 150.530], ["M9", 213.678, 155.530], ["M9", 211.278, 145.530], ["M9", 211.278, 150.530],
  ["M9", 211.278, 155.530], ["M9", 271.478, 145.530], ["M9", 271.478, 150.530], ["M9", 271.478, 155.530],
  ["M9", 265.178, 145.530], ["M9", 265.178, 150.530], ["M9", 265.178, 155.530], ["M9", 260.478, 145.530],
  ["M9", 260.478, 150.530], ["M9", 260.478, 155.530], ["M9", 320.178, 145.530], ["M9", 320.178, 150.530],
  ["M9", 320.178, 155.530], ["M9", 315.478, 145.530], ["M9", 315.478, 150.530], ["M9", 315.478, 155.530],
  ["M9", 19.980, 195.530], ["M9", 19.980, 200.530], ["M9", 19.980, 205.530], ["M9", 13.680, 195.530],
  ["M9", 13.680, 200.530], ["M9", 13.680, 205.530], ["M9", 8.980, 195.530], ["M9", 8.980, 200.530],
  ["M9", 8.980, 205.530], ["M9", 68.680, 195.530], ["M9", 68.680, 200.530], ["M9", 68.680, 205.530],
  ["M9", 63.980, 195.530], ["M9", 63.980, 200.530], ["M9", 63.980, 205.530], ["M9", 123.680, 195.530],
  ["M9", 123.680, 200.530], ["M9", 123.680, 205.530], ["M9", 118.980, 195.530], ["M9", 118.980, 200.530],
  ["M9", 118.980, 205.530], ["M9", 112.680, 195.530], ["M9", 112.680, 200.530], ["M9", 112.680, 205.530],
  ["M9", 173.980, 195.530], ["M9", 173.980, 200.530], ["M9", 173.980, 205.530], ["M9", 167.680, 195.530],
  ["M9", 167.680, 200.530], ["M9", 167.680, 205.530], ["M9", 162.980, 195.530], ["M9", 162.980, 200.530],
  ["M9", 162.980, 205.530], ["M9", 223.278, 195.530], ["M9", 223.278, 200.530], ["M9", 223.278, 205.530],
  ["M9", 220.878, 195.530], ["M9", 220.878, 200.530], ["M9", 220.878, 205.530], ["M9", 218.478, 195.530],
  ["M9", 218.478, 200.530], ["M9", 218.478, 205.530], ["M9", 216.078, 195.530], ["M9", 216.078, 200.530],
  ["M9", 216.078, 205.530], ["M9", 213.678, 195.530], ["M9", 213.678, 200.530], ["M9", 213.678, 205.530],
  ["M9", 211.278, 195.530], ["M9", 211.278, 200.530], ["M9", 211.278, 205.530], ["M9", 271.478, 195.530],
  ["M9", 271.478, 200.530], ["M9", 271.478, 205.530], ["M9", 265.178, 195.530], ["M9", 265.178, 200.530],
  ["M9", 265.178, 205.530], ["M9", 260.478, 195.530], ["M9", 260.478, 200.530], ["M9", 260.478, 205.530],
  ["M9", 320.178, 195.530], ["M9", 320.178, 200.530], ["M9", 320.178, 205.530], ["M9", 315.478, 195.530],
  ["M9", 315.478, 200.530], ["M9", 315.478, 205.530], ["M9", 19.980, 245.530], ["M9", 19.980, 250.530],
  ["M9", 19.980, 255.530], ["M9", 13.680, 245.530], ["M9", 13.680, 250.530], ["M9", 13.680, 255.530],
  ["M9", 8.980, 245.530], ["M9", 8.980, 250.530], ["M9", 8.980, 255.530], ["M9", 68.680, 245.530],
  ["M9", 68.680, 250.530], ["M9", 68.680, 255.530], ["M9", 63.980, 245.530], ["M9", 63.980, 250.530],
  ["M9", 63.980, 255.530], ["M9", 123.680, 245.530], ["M9", 123.680, 250.530], ["M9", 123.680, 255.530],
  ["M9", 118.980, 245.530], ["M9", 118.980, 250.530], ["M9", 118.980, 255.530], ["M9", 112.680, 245.530],
  ["M9", 112.680, 250.530], ["M9", 112.680, 255.530], ["M9", 173.980, 245.530], ["M9", 173.980, 250.530],
  ["M9", 173.980, 255.530], ["M9", 167.680, 245.530], ["M9", 167.680, 250.530], ["M9", 167.680, 255.530],
  ["M9", 162.980, 245.530], ["M9", 162.980, 250.530], ["M9", 162.980, 255.530], ["M9", 223.278, 245.530],
  ["M9", 223.278, 250.530], ["M9", 223.278, 255.530], ["M9", 220.878, 245.530], ["M9", 220.878, 250.530],
  ["M9", 220.878, 255.530], ["M9", 218.478, 245.530], ["M9", 218.478, 250.530], ["M9", 218.478, 255.530],
  ["M9", 216.078, 245.530], ["M9", 216.078, 250.530], ["M9", 216.078, 255.530], ["M9", 213.678, 245.530],
  ["M9", 213.678, 250.530], ["M9", 213.678, 255.530], ["M9", 211.278, 245.530], ["M9", 211.278, 250.530],
  ["M9", 211.278, 255.530], ["M9", 271.478, 245.530], ["M9", 271.478, 250.530], ["M9", 271.478, 255.530],
  ["M9", 265.178, 245.530], ["M9", 265.178, 250.530], ["M9", 265.178, 255.530], ["M9", 260.478, 245.530],
  ["M9", 260.478, 250.530], ["M9", 260.478, 255.530], ["M9", 320.178, 245.530], ["M9", 320.178, 250.530],
  ["M9", 320.178, 255.530], ["M9", 315.478, 245.530], ["M9", 315.478, 250.530], ["M9", 315.478, 255.530],
  ["M9", 19.980, 295.530], ["M9", 19.980, 300.530], ["M9", 19.980, 305.530], ["M9", 13.680, 295.530],
  ["M9", 13.680, 300.530], ["M9", 13.680, 305.530], ["M9", 8.980, 295.530], ["M9", 8.980, 300.530],
  ["M9", 8.980, 305.530], ["M9", 68.680, 295.530], ["M9", 68.680, 300.530], ["M9", 68.680, 305.530],
  ["M9", 63.980, 295.530], ["M9", 63.980, 300.530], ["M9", 63.980, 305.530], ["M9", 123.680, 295.530],
  ["M9", 123.680, 300.530], ["M9", 123.680, 305.530], ["M9", 118.980, 295.530], ["M9", 118.980, 300.530],
  ["M9", 118.980, 305.530], ["M9", 112.680, 295.530], ["M9", 112.680, 300.530], ["M9", 112.680, 305.530],
  ["M9", 173.980, 295.530], ["M9", 173.980, 300.530], ["M9", 173.980, 305.530], ["M9", 167.680, 295.530],
  ["M9", 167.680, 300.530], ["M9", 167.680, 305.530], ["M9", 162.980, 295.530], ["M9", 162.980, 300.530],
  ["M9", 162.980, 305.530], ["M9", 223.278, 295.530], ["M9", 223.278, 300.530], ["M9", 223.278, 305.530],
  ["M9", 220.878, 295.530], ["M9", 220.878, 300.530], ["M9", 220.878, 305.530], ["M9", 218.478, 295.530],
  ["M9", 218.478, 300.530], ["M9", 218.478, 305.530], ["M9", 216.078, 295.530], ["M9", 216.078, 300.530],
  ["M9", 216.078, 305.530], ["M9", 213.678, 295.530], ["M9", 213.678, 300.530], ["M9", 213.678, 305.530],
  ["M9", 211.278, 295.530], ["M9", 211.278, 300.530], ["M9", 211.278, 305.530], ["M9", 271.478, 295.530],
  ["M9", 271.478, 300.530], ["M9", 271.478, 305.530], ["M9", 265.178, 295.530], ["M9", 265.178, 300.530],
  ["M9", 265.178, 305.530], ["M9", 260.478, 295.530], ["M9", 260.478, 300.530], ["M9", 260.478, 305.530],
  ["M9", 320.178, 295.530], ["M9", 320.178, 300.530], ["M9", 320.178, 305.530], ["M9", 315.478, 295.530],
  ["M9", 315.478, 300.530], ["M9", 315.478, 305.530],
]
