# Engine top sign-off at the requirements' 889 ps
include = ["signoff/sge_top.limits.toml", "signoff/sge_top_common.toml"]
design = "designs/sge_top.json"

[[mode]]
name = "func"
sdc = ["constraints/sge_top.sdc"]
vars = { SGE_PERIOD = "889" }

[[mode]]
name = "shift"
sdc = ["constraints/sge_top.sdc"]
vars = { SGE_PERIOD = "889" }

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
report = "build/signoff/sge_slice/report.json"

# Batch unit, hardened, judged by their own sign-off at this clock
[[macro]]
name = "sge_batch"
lef = "build/sge_batch/final/sge_batch.lef"
gds = "build/sge_batch/final/sge_batch.gds"
lib = { slow = "build/sge_batch/final/sge_batch_slow.lib", typical = "build/sge_batch/final/sge_batch_typical.lib", fast = "build/sge_batch/final/sge_batch_fast.lib" }
report = "build/signoff/sge_batch/report.json"

# The partitions' power from their own whole runs at this clock (runs/signoff.csv, power_mw less macro_power_mw),
# with every SRAM at the 2.0 mW that the requirements fix for the IR analysis in place of its Liberty
# figure: the slice's three (32.3 - 15.5 + 6.0) and the batch unit's nine (87.6 - 70.6 + 18.0)
[power.macro_mw]
sge_slice = 22.8
sge_batch = 35.0
