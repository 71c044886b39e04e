{
 "top": "sf_slice",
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
  "rtl/bank/sf_bank.sv",
  "rtl/pred/sf_pred_lane.sv",
  "rtl/pred/sf_pred.sv",
  "rtl/top/sf_slice_fifo.sv",
  "rtl/top/sf_slice_port.sv",
  "rtl/top/sf_slice_bank_queue.sv",
  "rtl/top/sf_slice_bank_port.sv",
  "rtl/top/sf_slice_issue.sv",
  "rtl/top/sf_slice_rsp_path.sv",
  "rtl/top/sf_slice_bi_path.sv",
  "rtl/top/sf_slice_config.sv",
  "rtl/top/sf_slice.sv"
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
  "top": "sf_slice_tb",
  "files": [
   "model/sf_bank_model.sv",
   "model/sf_pred_model.sv",
   "model/sf_slice_model.sv",
   "tb/sf_slice_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=peak",
   "+test=latency",
   "+test=reset",
   "+test=config",
   "+test=config_drain",
   "+test=credits",
   "+test=ecc",
   "+test=errors",
   "+test=pred_clear",
   "+test=single_bank",
   "+test=directed"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/sf_slice_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64",
  "fakeram7_64x256",
  "sf_bank",
  "sf_pred"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/sf_slice/config.mk",
  "sdc": [
   "constraints/sf_slice/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}