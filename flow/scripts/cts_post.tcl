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

# Estimate wires for the delay steps below, from the placement or, where
# routes are asked for, from global routes that follow each edit
set ::routed_estimates [expr { [info exists ::env(CLOCK_ALIGN_ON_ROUTES)] && $::env(CLOCK_ALIGN_ON_ROUTES) }]
proc begin_edit { } {
  if { $::routed_estimates } {
    global_route -start_incremental
  }
}
proc end_edit { } {
  detailed_placement
  if { $::routed_estimates } {
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Put delay buffers in front of a clock pin or net until a measure of its
# arrival meets the target, then size the last buffer for the closest match
# Buffers go in one at a time until the next one would overshoot by more
# than the present shortfall; the new cells are kept out of later repair.
proc delay_clock { where target measure cells name } {
  set added {}
  set step 0.0
  set arrival [uplevel #0 $measure]
  while { $arrival + $step / 2.0 < $target } {
    begin_edit
    set buffer [insert_buffer {*}$where -buffer_cell [lindex $cells 0] \
      -buffer_name ${name}_[expr { [llength $added] + 1 }] -net_name ${name}_net]
    lappend added [get_full_name $buffer]
    end_edit
    set previous $arrival
    set arrival [uplevel #0 $measure]
    set step [expr { $arrival - $previous }]
    if { $step <= 0 } {
      utl::error FLW 974 "A delay buffer at $name did not delay the clock."
    }
  }
  if { [llength $added] > 0 } {
    set last [lindex $added end]
    set best [lindex $cells 0]
    set best_gap [expr { abs($arrival - $target) }]
    foreach cell [lrange $cells 1 end] {
      begin_edit
      replace_cell $last $cell
      end_edit
      set gap [expr { abs([uplevel #0 $measure] - $target) }]
      if { $gap < $best_gap } {
        set best $cell
        set best_gap $gap
      }
    }
    begin_edit
    replace_cell $last $best
    end_edit
    set arrival [uplevel #0 $measure]
    set_dont_touch [get_cells $added]
  }
  return [list [llength $added] $arrival]
}

# Delay the whole tree until its mean sink arrival meets the target
# The predictor's registers are matched to the bank's mean, so buffers are
# put between the clock port and the root of the tree.
set scene [lindex $::env(CORNERS) 0]
if { [info exists ::env(CLOCK_LATENCY_TARGET)] && $::env(CLOCK_LATENCY_TARGET) ne "" } {
  set target $::env(CLOCK_LATENCY_TARGET)
  set port_net [[[$block findBTerm clk] getNet] getName]
  lassign [delay_clock [list -net $port_net] $target [list mean_sink_arrival clk $scene] \
    $::env(CLOCK_DELAY_CELLS) clock_delay] added mean
  utl::info FLW 973 [format "Added %d delay buffers at the clock root: mean sink arrival %.1f ps, target %.1f ps." \
    $added $mean $target]
}

# Delay each partition's clock pin until its registers meet the top's
# The tree builder balances a partition by the latest latency that its model
# gives, but the plan aligns means: the partition's mean, from its own clock
# report, behind its pin is to fall midway between the top's earliest and
# latest registers, which must stay near the mean of all sinks. The slice
# measures on global routes, and the target moves by a bias that the routed
# layout showed: there the top's tree came out earlier against the partition
# pins than on global routes.
if { [info exists ::env(PARTITION_CLOCK_MEANS)] } {
  if { $::routed_estimates } {
    lassign $::env(CLOCK_ALIGN_LAYERS) ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER) \
      ::env(MIN_CLK_ROUTING_LAYER)
    source $::env(FASTROUTE_TCL)
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  set partitions [dict keys $::env(PARTITION_CLOCK_MEANS)]
  lassign [sink_arrivals clk $scene $partitions] earliest latest
  set top_mean [expr { ($earliest + $latest) / 2.0 }]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { $master ni $partitions } {
      continue
    }
    set inner [dict get $::env(PARTITION_CLOCK_MEANS) $master]
    if { ![string is double -strict $inner] } {
      utl::error FLW 979 "No clock mean of $master; its clock report has not run."
    }
    set pin [get_pins [$inst getName]/clk]
    set target [expr { $top_mean - $inner + $::env(CLOCK_ROUTE_BIAS) }]
    lassign [delay_clock [list -load_pins $pin] $target [list clock_arrival $pin clk $scene] \
      $::env(CLOCK_DELAY_CELLS) [$inst getName]_clock_delay] added arrival
    utl::info FLW 978 [format "%s: %d delay buffers, clock pin at %.1f ps, aim %.1f ps for top registers centred on %.1f ps." \
      [$inst getName] $added $arrival $target $top_mean]
  }
}

repair_timing_helper

# Repair the slew and load limits that setup repair may leave behind, since
# a partition's views are written from this stage before it is routed
# A partition's output ports carry no slew limit of their own, but the
# level above holds its pins to the cells' limit, so they get that one.
if { [info exists ::env(PORT_MAX_TRANSITION)] } {
  set_max_transition $::env(PORT_MAX_TRANSITION) [all_outputs]
}
repair_design_helper
detailed_placement
check_placement -verbose
