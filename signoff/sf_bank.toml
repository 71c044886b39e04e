include = "signoff/sf_bank.limits.toml"
design = "designs/sf_bank.json"

[files]
synth = "build/sf_bank/synth/sf_bank.v"
def = "build/sf_bank/final/sf_bank.def"
gds = "build/sf_bank/final/sf_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/sf_bank/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sf_bank/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_bank/shift.sdc"]

# Port budgets, derived in the integration notes, section Port budgets

[[timing.port]]
name = "*"
modes = ["func", "capture"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.450]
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

# Tag way memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# Re-reference value array
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Sampler
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Back-invalidation reason, whose upper bit no reason code uses
[[allow]]
what = "constant_output"
names = ["bi_reason[1]"]
reason = "bi_reason has two codes, 0 for a shared victim and 1 for an exclusive one; bit 1 is reserved and held at 0"
