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

# Put delay buffers in front of a clock pin or net until a measure of its
# arrival meets the target, then size the last buffer for the closest match
# Buffers go in one at a time until the next one would overshoot by more
# than the present shortfall; the new cells are kept out of later repair.
proc delay_clock { where target measure cells name } {
  set added {}
  set step 0.0
  set arrival [uplevel #0 $measure]
  while { $arrival + $step / 2.0 < $target } {
    set buffer [insert_buffer {*}$where -buffer_cell [lindex $cells 0] \
      -buffer_name ${name}_[expr { [llength $added] + 1 }] -net_name ${name}_net]
    lappend added [get_full_name $buffer]
    detailed_placement
    estimate_parasitics -placement
    set previous $arrival
    set arrival [uplevel #0 $measure]
    set step [expr { $arrival - $previous }]
    if { $step <= 0 } {
      utl::error FLW 974 "A delay buffer at $name did not delay the clock."
    }

    # Take the buffer out again where it overshoots by more than it gained
    if { abs($arrival - $target) > abs($previous - $target) } {
      remove_buffers [get_cells [lindex $added end]]
      detailed_placement
      estimate_parasitics -placement
      set added [lrange $added 0 end-1]
      set arrival [uplevel #0 $measure]
      break
    }
  }
  if { [llength $added] > 0 } {
    set last [lindex $added end]
    set best [lindex $cells 0]
    set best_gap [expr { abs($arrival - $target) }]
    foreach cell [lrange $cells 1 end] {
      replace_cell $last $cell
      estimate_parasitics -placement
      set gap [expr { abs([uplevel #0 $measure] - $target) }]
      if { $gap < $best_gap } {
        set best $cell
        set best_gap $gap
      }
    }
    replace_cell $last $best
    detailed_placement
    estimate_parasitics -placement
    set arrival [uplevel #0 $measure]
    set_dont_touch [get_cells $added]
  }
  return [list [llength $added] $arrival]
}

# Put the same delay in front of every partition's clock pin
# The tree builder balances a partition by the latest latency that its model
# gives, and the mean of all sinks, three quarters of them in the
# partitions, then falls off the middle of the top's registers by as much
# as the partitions' own spread. A buffer at each partition pin moves all
# partitions alike and keeps their pins together.
if { [info exists ::env(CLOCK_PARTITION_BUFFERS)] && $::env(CLOCK_PARTITION_BUFFERS) > 0 } {
  set count 0
  foreach inst [$block getInsts] {
    set pin [get_pins -quiet [$inst getName]/clk]
    if { ![[$inst getMaster] isBlock] || $pin eq "" } {
      continue
    }
    set added {}
    for { set number 1 } { $number <= $::env(CLOCK_PARTITION_BUFFERS) } { incr number } {
      set buffer [insert_buffer -load_pins $pin -buffer_cell $::env(CLOCK_PARTITION_CELL) \
        -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock_delay_net]
      lappend added [get_full_name $buffer]
    }
    set_dont_touch [get_cells $added]
    incr count
  }
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 978 "Put $::env(CLOCK_PARTITION_BUFFERS) delay buffers in front of the clock pins of $count partitions."
}

# Delay the whole tree until its mean arrival meets the target
# The predictor's registers are matched to the bank's mean, and the slice's
# partition pins are brought up to the top tree's budget, so buffers go
# between the clock port and the root of the tree, where they add no skew.
proc mean_partition_pin_arrival { scene } {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend times [clock_arrival [get_pins [$inst getName]/clk] clk $scene]
    }
  }
  if { [llength $times] == 0 } {
    utl::error FLW 972 "No partition clock pin to measure."
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}
set scene [lindex $::env(CORNERS) 0]
if { [info exists ::env(CLOCK_LATENCY_TARGET)] && $::env(CLOCK_LATENCY_TARGET) ne "" } {
  set target $::env(CLOCK_LATENCY_TARGET)
  set measure [list mean_sink_arrival clk $scene]
  if { [info exists ::env(CLOCK_LATENCY_AT)] && $::env(CLOCK_LATENCY_AT) eq "partition_pins" } {
    set measure [list mean_partition_pin_arrival $scene]
  }
  set port_net [[[$block findBTerm clk] getNet] getName]
  lassign [delay_clock [list -net $port_net] $target $measure $::env(CLOCK_DELAY_CELLS) clock_delay] added mean
  utl::info FLW 973 [format "Added %d delay buffers at the clock root: mean arrival %.1f ps, target %.1f ps." \
    $added $mean $target]
}

repair_timing_helper

# Put a buffer at every port that meets logic gates with no buffer on its net
# Port buffering can leave a port whose only load is a gate, but the level
# above, and sign-off, want a buffer between each port and its logic; a port
# register needs none.
set bare 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] in {CLOCK POWER GROUND} } {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [[[$iterm getInst] getMaster] getName]
  }
  set logic [lsearch -all -inline -not -regexp $cells {^(BUF|HB|INV|TIE|SDF|DFF)}]
  if { [llength $logic] == 0 || [lsearch -regexp $cells {^(BUF|HB|INV)}] >= 0 } {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
    -buffer_name ${name}_port_buffer -net_name ${name}_port_net
  incr bare
}
if { $bare > 0 } {
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 979 "Buffered $bare ports that met logic gates directly."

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
