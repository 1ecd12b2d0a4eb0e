# Select slice sign-off at the requirements' 889 ps
include = ["signoff/sge_slice.limits.toml", "signoff/sge_slice_common.toml"]
design = "designs/sge_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/sge_slice.sdc"]
vars = { SGE_PERIOD = "889" }

[[mode]]
name = "shift"
sdc = ["constraints/sge_slice.sdc"]
vars = { SGE_PERIOD = "889" }

# Port budgets from the floorplan, by constraints/budgets.py
[[timing.port]]
name = "rr_*"
modes = ["func"]
input_ns = [-0.027, 0.533]
output_ns = [0.0, 0.578]

[[timing.port]]
name = "wq_*"
modes = ["func"]
input_ns = [0.0, 0.575]
output_ns = [0.0, 0.671]

[[timing.port]]
name = "st_*"
modes = ["func"]
output_ns = [0.0, 0.576]

[[timing.port]]
name = "ol_*"
modes = ["func"]
input_ns = [0.059, 0.438]
output_ns = [0.0, 0.581]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.027, 0.600]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.053, 0.568]
output_ns = [0.0, 0.613]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.059, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
