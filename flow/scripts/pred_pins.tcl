# Predictor pin placement

source $::env(FLOW_SCRIPTS_DIR)/floorplan_util.tcl

# Place every port on the west edge, which faces the slice's west strip
# The top mirrors the predictor (MY) against the slice's west edge, so this
# edge looks east at the bus band. Each port's lookup and prediction pins sit
# at the end nearer its request port registers (port 1 south, port 0 north),
# and training, which comes from the banks, fills the middle.
place_edge_pins west M4 {
  {^lkp1_}
  {^prd1_}
  {^(scan_en|test_mode|scan_in|scan_out)}
  {^trn0_}
  {^trn1_}
  {^(clk|rst_n)$}
  {^trn2_}
  {^trn3_}
  {^cfg_}
  {^prd0_}
  {^lkp0_}
} 0.02 0.98

check_pins_placed
