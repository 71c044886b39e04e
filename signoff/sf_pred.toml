include = "signoff/sf_pred.limits.toml"
design = "designs/sf_pred.json"

[files]
synth = "build/sf_pred/synth/sf_pred.v"
def = "build/sf_pred/final/sf_pred.def"
gds = "build/sf_pred/final/sf_pred.gds"

[[mode]]
name = "func"
sdc = ["constraints/sf_pred/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sf_pred/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_pred/shift.sdc"]

# Port budgets, derived in the integration notes, section Port budgets

[[timing.port]]
name = "*"
modes = ["func", "capture"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
against = "mean"

# Training events, reset and scan from top registers
[[timing.port]]
name = "trn*"
modes = ["func", "capture"]
input_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "rst_n"
modes = ["func", "capture"]
input_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
against = "mean"

# Predictions into the top's threshold compare
[[timing.port]]
name = "prd*"
modes = ["func", "capture"]
output_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
against = "mean"

# Predictor counters
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
