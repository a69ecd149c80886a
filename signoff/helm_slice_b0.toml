include = "signoff/helm_slice.limits.toml"
design = "designs/helm_slice.json"

# B0 of the slice: A0's routed database after the ECO rounds in eco/
[files]
synth = "build/synth/helm_slice/helm_slice.v"
def = "build/eco/helm_slice_b0/final.def"
gds = "build/eco/helm_slice_b0/final.gds"

[frozen]
start = "build/layout/helm_slice/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "B0 is reached by timing ECO rounds on A0's routed slice, which may change cells' sizes and Vt but not its logic, pins, outline or clock tree"

# The workload runs the core clock at the B0 period, as the power check asks
[power]
workload = "test=workload +period_ns=1.01725"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/helm_slice/func.sdc"]
vars = { CORE_PERIOD_PS = "1017.25" }

[[mode]]
name = "shift"
sdc = ["constraints/helm_slice/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# Core clock at B0, 983.04 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

# Slice budgets, derived from the top's in doc/plan.rst
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rst_n", "issue_*", "fill_*"]
modes = ["func"]
input_pct = [0.0, 66.0]

[[timing.port]]
name = ["cfg_word", "cfg_valid"]
modes = ["func"]
output_pct = [0.0, 42.39]

[[timing.port]]
name = "ldst_in"
modes = ["func"]
input_pct = [0.0, 57.14]

[[timing.port]]
name = "ldst_out"
modes = ["func"]
output_pct = [0.0, 57.14]

[[timing.port]]
name = ["scan_en", "scan_in"]
input_pct = [0.0, 72.0]

[[timing.port]]
name = "scan_out"
output_pct = [0.0, 72.0]

# In shift the functional ports keep their shares of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
