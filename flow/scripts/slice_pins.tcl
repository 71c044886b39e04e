# Slice pin placement

source $::env(FLOW_SCRIPTS_DIR)/floorplan_util.tcl

set block [ord::get_db_block]
set predictor [find_one_inst sf_pred {u_pred$}]
lassign [inst_box_um $predictor] - predictor_south - predictor_north
set die [$block getDieArea]
set south [expr { [dbu_to_um [$die yMin]] + 1.0 }]
set north [expr { [dbu_to_um [$die yMax]] - 1.0 }]
set gap 2.0

# Place the ports on the west edge, north and south of the predictor
# The predictor covers the middle of the edge, so port 0 and the clock sit
# just north of it and port 1 just south, beside the crossbar. Scan pins sit
# beside the partitions that their chains run through: banks 0 and 1 north,
# banks 2 and 3 south, the predictor's and the top's next to port 0.
place_edge_pins_between west M4 {
  {^clk$}
  {^req0_}
  {^rsp0_}
  {^(rst_n|scan_en|test_mode)$}
  {^scan_(in|out)\[3[2-9]\]$}
  {^scan_(in|out)\[(8|9|1[0-5])\]$}
  {^scan_(in|out)\[[0-7]\]$}
} [expr { $predictor_north + $gap }] $north

place_edge_pins_between west M4 {
  {^scan_(in|out)\[(2[4-9]|3[01])\]$}
  {^scan_(in|out)\[(1[6-9]|2[0-3])\]$}
  {^bi_}
  {^rsp1_}
  {^req1_}
} $south [expr { $predictor_south - $gap }]

check_pins_placed
