# Engine top sign-off at the speed grade's 833 ps
include = ["signoff/sge_top_1200.limits.toml", "signoff/sge_top_common.toml"]
design = "designs/sge_top_1200.json"

[[mode]]
name = "func"
sdc = ["constraints/sge_top.sdc"]
vars = { SGE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/sge_top.sdc"]
vars = { SGE_PERIOD = "833" }

[files]
synth = "build/sge_top/synth/sge_top.v"
def = "build/sge_top/final/sge_top.def"
gds = "build/sge_top/final/sge_top.gds"

# Select slices, hardened, judged by their own sign-off at this clock
[[macro]]
name = "sge_slice"
lef = "build/sge_slice/final/sge_slice.lef"
gds = "build/sge_slice/final/sge_slice.gds"
lib = { slow = "build/sge_slice/final/sge_slice_slow.lib", typical = "build/sge_slice/final/sge_slice_typical.lib", fast = "build/sge_slice/final/sge_slice_fast.lib" }
report = "build/signoff/sge_slice_1200/report.json"

# Batch unit, hardened, judged by their own sign-off at this clock
[[macro]]
name = "sge_batch"
lef = "build/sge_batch/final/sge_batch.lef"
gds = "build/sge_batch/final/sge_batch.gds"
lib = { slow = "build/sge_batch/final/sge_batch_slow.lib", typical = "build/sge_batch/final/sge_batch_typical.lib", fast = "build/sge_batch/final/sge_batch_fast.lib" }
report = "build/signoff/sge_batch_1200/report.json"

# The partitions' power from their own whole runs at this clock (runs/signoff.csv, power_mw less macro_power_mw),
# with every SRAM at the 2.0 mW that the requirements fix for the IR analysis in place of its Liberty
# figure: the slice's three (34.1 - 16.1 + 6.0) and the batch unit's nine (92.1 - 74.0 + 18.0)
[power.macro_mw]
sge_slice = 24.0
sge_batch = 36.1
