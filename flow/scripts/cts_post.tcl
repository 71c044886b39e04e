# Clock tree completion

set block [ord::get_db_block]

# Collect the clock nets that the tree builder drives without a clock gate
# A memory's clock is free-running in the RTL, so only nets reached from the
# root through tree buffers and inverters qualify.
proc ungated_tree_nets { root } {
  set nets [list $root]
  set found {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Hang each memory clock pin on the nearest leaf of the register tree
foreach entry $::memory_clock_pins {
  lassign $entry inst pin root_name
  set root [$block findNet $root_name]
  set box [$inst getBBox]
  set pin_x [$box xMin]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best "NULL"
  set best_distance 1e18
  foreach net [ungated_tree_nets $root] {
    set driver "NULL"
    set flops 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
        incr flops
      }
    }
    if { $driver == "NULL" || $flops == 0 } {
      continue
    }
    set location [$driver getLocation]
    set distance [expr { abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    set best $root
  }
  [$inst findITerm $pin] connect $best
}
utl::info FLW 971 "Hung [llength $::memory_clock_pins] memory clock pins on the register tree."

# Read the constraints again with the tree built, so that port delays count
# from the mean clock arrival, then repair timing on the propagated clock
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
