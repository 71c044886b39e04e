# Clock arrival helpers

# Return the clock pins of the registers and memories that a clock reaches
# Clock gates are left out, since they only pass the clock on, and so are
# instances of the masters listed in skip, such as partitions.
proc clock_sink_pins { clock { skip {} } } {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell ref_name] in $skip } {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if { [sta::is_clock $output] } {
        set gate 1
      }
    }
    if { !$gate } {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Return a pin's rising clock arrival in ps, midway between early and late
proc clock_arrival { pin clock { scene "" } } {
  set command [list report_arrival -digits 3 $pin]
  if { $scene ne "" } {
    set command [list report_arrival -scene $scene -digits 3 $pin]
  }
  with_output_to_variable text $command
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    utl::error FLW 980 "No rising arrival of $clock at [get_full_name $pin]."
  }
  return [expr { ($early + $late) / 2.0 }]
}

# Return the earliest, latest and mean arrival over the sinks of a clock in ps
proc sink_arrivals { clock { scene "" } { skip {} } } {
  set times {}
  foreach pin [clock_sink_pins $clock $skip] {
    lappend times [clock_arrival $pin $clock $scene]
  }
  if { [llength $times] == 0 } {
    utl::error FLW 981 "Clock $clock reaches no register."
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]]
}

# Return the mean arrival over the sinks of a clock in ps
proc mean_sink_arrival { clock { scene "" } { skip {} } } {
  return [lindex [sink_arrivals $clock $scene $skip] 2]
}
