# Bank pin placement

source $::env(FLOW_SCRIPTS_DIR)/floorplan_util.tcl

# Place every port on the west edge, south to north
# Configuration, training and back-invalidation sit at the south end beside
# the logic band, the clock at mid-height, requests and scan at the north end.
place_edge_pins west M4 {
  {^cfg_}
  {^trn_}
  {^bi_}
  {^(clk|rst_n)$}
  {^rsp_}
  {^req_}
  {^pred_}
  {^(scan_en|test_mode|scan_in|scan_out)}
} 0.02 0.98

check_pins_placed
