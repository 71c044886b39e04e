# Clock tree completion

set block [ord::get_db_block]

source $::env(FLOW_SCRIPTS_DIR)/clock_util.tcl

# Read the constraints again with the tree built, so that port delays count
# from the mean clock arrival, then repair timing on the propagated clock
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Delay the whole tree until its mean sink arrival meets the target
# The predictor's registers are matched to the bank's mean, so buffers are
# put between the clock port and the root of the tree, one at a time, until
# the next one would overshoot the target by more than it undershoots now.
if { [info exists ::env(CLOCK_LATENCY_TARGET)] && $::env(CLOCK_LATENCY_TARGET) ne "" } {
  set target $::env(CLOCK_LATENCY_TARGET)
  set scene [lindex $::env(CORNERS) 0]
  set port_net [[[$block findBTerm clk] getNet] getName]
  set added 0
  set step 0.0
  set mean [mean_sink_arrival clk $scene]
  while { $mean + $step / 2.0 < $target } {
    insert_buffer -net $port_net -buffer_cell $::env(CLOCK_DELAY_CELL) \
      -buffer_name clock_delay_[incr added] -net_name clock_delay_net_$added
    detailed_placement
    estimate_parasitics -placement
    set previous $mean
    set mean [mean_sink_arrival clk $scene]
    set step [expr { $mean - $previous }]
    if { $step <= 0 } {
      utl::error FLW 974 "A delay buffer at the clock root did not delay the tree."
    }
  }
  utl::info FLW 973 [format "Added %d delay buffers at the clock root: mean sink arrival %.1f ps, target %.1f ps." \
    $added $mean $target]
}

repair_timing_helper
detailed_placement
check_placement -verbose
