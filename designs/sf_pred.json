{
 "top": "sf_pred",
 "files": [
  "rtl/sf_pkg.sv",
  "rtl/common/sf_clock_gate.sv",
  "rtl/common/sf_rf_128x64.sv",
  "rtl/pred/sf_pred_lane.sv",
  "rtl/pred/sf_pred.sv"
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
  "top": "sf_pred_tb",
  "files": [
   "model/sf_pred_model.sv",
   "tb/sf_pred_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=random +seed=1",
   "+test=saturate +seed=2",
   "+test=merge +seed=3",
   "+test=collide +seed=4",
   "+test=clear +seed=5",
   "+test=reset +seed=6",
   "+test=overflow +seed=7",
   "+test=starve +seed=8"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/sf_pred_model.sv",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/sf_pred/config.mk",
  "sdc": [
   "constraints/sf_pred/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}