include = ["signoff/sf_slice.limits.toml", "signoff/sf_slice.power.toml"]
design = "design.json"

[files]
synth = "build/sf_slice/synth/sf_slice.v"
def = "build/sf_slice/final/sf_slice.def"
gds = "build/sf_slice/final/sf_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/sf_slice/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sf_slice/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_slice/shift.sdc"]

# Tag way memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# Re-reference value array and predictor counters
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Sampler
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# Bank partition, placed four times
[[macro]]
name = "sf_bank"
lef = "build/sf_bank/final/sf_bank.lef"
gds = "build/sf_bank/final/sf_bank.gds"
lib = { slow = "build/sf_bank/final/sf_bank_slow.lib", fast = "build/sf_bank/final/sf_bank_fast.lib", typical = "build/sf_bank/final/sf_bank_typ.lib" }

# Predictor partition
[[macro]]
name = "sf_pred"
lef = "build/sf_pred/final/sf_pred.lef"
gds = "build/sf_pred/final/sf_pred.gds"
lib = { slow = "build/sf_pred/final/sf_pred_slow.lib", fast = "build/sf_pred/final/sf_pred_fast.lib", typical = "build/sf_pred/final/sf_pred_typ.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
