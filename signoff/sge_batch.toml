# Batch unit sign-off at the requirements' 889 ps
include = ["signoff/sge_batch.limits.toml", "signoff/sge_batch_common.toml"]
design = "designs/sge_batch.json"

[[mode]]
name = "func"
sdc = ["constraints/sge_batch.sdc"]
vars = { SGE_PERIOD = "889" }

[[mode]]
name = "shift"
sdc = ["constraints/sge_batch.sdc"]
vars = { SGE_PERIOD = "889" }

# Port budgets from the floorplan, by constraints/budgets.py
[[timing.port]]
name = "ol*"
modes = ["func"]
input_ns = [0.033, 0.414]
output_ns = [0.0, 0.557]

[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [-0.023, 0.399]
output_ns = [0.0, 0.464]

[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 0.477]
output_ns = [0.0, 0.572]

[[timing.port]]
name = "cp_*"
modes = ["func"]
input_ns = [0.027, 0.382]
output_ns = [0.0, 0.477]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.012, 0.502]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.491]
output_ns = [0.0, 0.536]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.033, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
