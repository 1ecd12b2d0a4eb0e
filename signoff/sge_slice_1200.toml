# Select slice sign-off at the speed grade's 833 ps
include = ["signoff/sge_slice_1200.limits.toml", "signoff/sge_slice_common.toml"]
design = "designs/sge_slice_1200.json"

[[mode]]
name = "func"
sdc = ["constraints/sge_slice.sdc"]
vars = { SGE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/sge_slice.sdc"]
vars = { SGE_PERIOD = "833" }

# Port budgets from the floorplan, by constraints/budgets.py
[[timing.port]]
name = "rr_*"
modes = ["func"]
input_ns = [-0.027, 0.533]
output_ns = [0.0, 0.578]

[[timing.port]]
name = "wq_*"
modes = ["func"]
input_ns = [0.0, 0.547]
output_ns = [0.0, 0.643]

[[timing.port]]
name = "st_*"
modes = ["func"]
output_ns = [0.0, 0.548]

[[timing.port]]
name = "ol_*"
modes = ["func"]
input_ns = [0.059, 0.410]
output_ns = [0.0, 0.553]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.027, 0.572]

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
