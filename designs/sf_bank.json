{
 "top": "sf_bank",
 "files": [
  "rtl/sf_pkg.sv",
  "rtl/common/sf_clock_gate.sv",
  "rtl/common/sf_rf_128x64.sv",
  "rtl/common/sf_sram_256x64.sv",
  "rtl/common/sf_sram_64x256.sv",
  "rtl/bank/sf_bank_ecc_encode.sv",
  "rtl/bank/sf_bank_ecc_decode.sv",
  "rtl/bank/sf_bank_first_one.sv",
  "rtl/bank/sf_bank_entry_update.sv",
  "rtl/bank/sf_bank_way.sv",
  "rtl/bank/sf_bank_row_forward.sv",
  "rtl/bank/sf_bank_history.sv",
  "rtl/bank/sf_bank_write_queue.sv",
  "rtl/bank/sf_bank_victims.sv",
  "rtl/bank/sf_bank_resolve.sv",
  "rtl/bank/sf_bank_update.sv",
  "rtl/bank/sf_bank_init.sv",
  "rtl/bank/sf_bank.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.952,
   "target_ns": 0.952
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "sf_bank_tb",
  "files": [
   "model/sf_bank_model.sv",
   "tb/sf_bank_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=random +seed=1",
   "+test=collide +seed=2",
   "+test=misses +seed=3",
   "+test=promotion +seed=4",
   "+test=victims +seed=5",
   "+test=errors +seed=6",
   "+test=way_disable +seed=7",
   "+test=sampler +seed=8",
   "+test=reset +seed=9",
   "+test=pipeline +seed=10",
   "+test=rrpv_halves +seed=11"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/sf_bank_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/sf_bank/config.mk",
  "sdc": [
   "constraints/sf_bank/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}