# Batch unit sign-off at the speed grade's 833 ps
include = ["signoff/sge_batch_1200.limits.toml", "signoff/sge_batch_common.toml"]
design = "designs/sge_batch_1200.json"

[[mode]]
name = "func"
sdc = ["constraints/sge_batch.sdc"]
vars = { SGE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/sge_batch.sdc"]
vars = { SGE_PERIOD = "833" }

# Port budgets from the floorplan, by constraints/budgets.py
[[timing.port]]
name = "ol*"
modes = ["func"]
input_ns = [0.033, 0.382]
output_ns = [0.0, 0.525]

[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [-0.013, 0.401]
output_ns = [0.0, 0.466]

[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.545]

[[timing.port]]
name = "cp_*"
modes = ["func"]
input_ns = [0.027, 0.355]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.012, 0.475]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.001, 0.493]
output_ns = [0.0, 0.538]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.033, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
