// Predictor partition
rtl/sf_pkg.sv
rtl/common/sf_clock_gate.sv
rtl/common/sf_rf_128x64.sv
rtl/pred/sf_pred_lane.sv
rtl/pred/sf_pred.sv
