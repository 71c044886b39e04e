# Routed slice: clock trim

# Delay the top's early register groups into the window about the mean of
# all sinks, on the extracted layout, at both corners
# The tree stage's estimate left some of the top's register groups further
# from the mean once routed than it showed, and the top's registers come out
# earlier against the partitions at the fast corner than at the slow one,
# because their delay chains scale with the cells while the partitions'
# trees carry more wire. Each group that lies too early at either corner gets
# a buffer in front of it, sized on the extracted arrivals for the best fit at
# both, and the changed nets are routed again.
source $::env(FLOW_SCRIPTS_DIR)/clock_util.tcl

set block [ord::get_db_block]
set masters [dict keys $::env(CLOCK_PARTITION_MEANS)]
set scenes [dict create slow [list $::env(CLOCK_PARTITION_MEANS) $::env(CLOCK_PARTITION_FLAT_SHIFT)] \
  fast [list $::env(CLOCK_PARTITION_MEANS_FAST) $::env(CLOCK_PARTITION_FLAT_SHIFT_FAST)]]

# Return the top's register groups by clock driver, with their arrivals, and
# the mean of all sinks at one corner
# A partition's sinks lie its own mean behind its pin, with the shift that
# the partition's netlist shows against its view when the slice is timed
# flat, as the clock report does.
proc routed_arrivals { scene masters means shift } {
  set groups [dict create]
  set total 0.0
  set count 0
  foreach pin [clock_sink_pins clk $masters] {
    set arrival [clock_arrival $pin clk $scene]
    set driver [get_full_name [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    dict lappend groups $driver [list $pin $arrival]
    set total [expr { $total + $arrival }]
    incr count
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { ![dict exists $means $master] } {
      continue
    }
    set sinks [dict get $::env(CLOCK_PARTITION_SINKS) $master]
    set reach [expr { [clock_arrival [get_pins [$inst getName]/clk] clk $scene] \
      + [dict get $means $master] + $shift }]
    set total [expr { $total + $sinks * $reach }]
    incr count $sinks
  }
  return [list $groups [expr { $total / $count }]]
}

# Return how far a group's arrivals lie outside the window at one corner
proc window_miss { times mean } {
  return [expr { max(0.0, $mean - $::env(CLOCK_ROUTED_WINDOW) - [tcl::mathfunc::min {*}$times]) \
    + max(0.0, [tcl::mathfunc::max {*}$times] - $mean - $::env(CLOCK_ROUTED_WINDOW)) }]
}

# Return how a group fits the window at both corners: its total miss,
# whether a register lies past the late end, and the largest distance of a
# register from the mean
proc group_fit { pins offsets means } {
  set miss 0.0
  set late 0
  set distance 0.0
  dict for { scene mean } $means {
    set times [lmap pin $pins { expr { [clock_arrival $pin clk $scene] + [dict get $offsets $scene] } }]
    set miss [expr { $miss + [window_miss $times $mean] }]
    set low [expr { [tcl::mathfunc::min {*}$times] - $mean }]
    set high [expr { [tcl::mathfunc::max {*}$times] - $mean }]
    if { $high > $::env(CLOCK_ROUTED_WINDOW) } {
      set late 1
    }
    set distance [expr { max($distance, -$low, $high) }]
  }
  return [list $miss $late $distance]
}

# Return the trim cell with the least miss, and of those the one that
# leaves the group nearest the mean, or "" if none beats the limit
# The first cell with no miss used to win, which put trimmed groups near
# the window's late end; port 1's transaction registers behind a weak leaf
# buffer then came out 10 ps later than the estimate, 18.9 ps after the
# mean of all sinks at SS in run r19. A first fit on the placement estimate
# never puts a register past the late end.
proc best_trim_cell { buffer cells pins offsets means limit first_fit } {
  set best ""
  set best_miss $limit
  set best_distance 0.0
  foreach cell $cells {
    replace_cell $buffer $cell
    if { $first_fit } {
      estimate_parasitics -placement
    }
    lassign [group_fit $pins $offsets $means] miss late distance
    if { ($first_fit && $late) || $miss >= $limit } {
      continue
    }
    if { $best eq "" || $miss < $best_miss - 0.05 || ($miss < $best_miss + 0.05 && $distance < $best_distance) } {
      set best $cell
      set best_miss $miss
      set best_distance $distance
    }
  }
  return $best
}

# Measure both corners on the extraction, which timing sees only once it is
# written and read back
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_clock_trim.spef
read_spef $::env(RESULTS_DIR)/5_2_clock_trim.spef
set routed [dict create]
set early {}
dict for { scene setting } $scenes {
  lassign $setting means shift
  lassign [routed_arrivals $scene $masters $means $shift] groups mean
  dict set routed $scene [list $groups $mean]
  dict for { driver members } $groups {
    if { [window_miss [lmap member $members { lindex $member 1 }] $mean] > 0 && [lsearch -exact $early $driver] < 0 } {
      if { [tcl::mathfunc::min {*}[lmap member $members { lindex $member 1 }]] < $mean } {
        lappend early $driver
      }
    }
  }
  utl::info FLW 991 [format "At the %s corner the mean of all sinks is %.1f ps." $scene $mean]
}

# Cells that a trim may take: both flavors where CLOCK_ROUTED_TRIM_CELLS
# names them, since an SLVT buffer loses less of its delay from the slow to
# the fast corner than an LVT one, and the best fit at both corners then has
# two ratios to choose from
if { [info exists ::env(CLOCK_ROUTED_TRIM_CELLS)] && $::env(CLOCK_ROUTED_TRIM_CELLS) ne "" } {
  set trim_cells $::env(CLOCK_ROUTED_TRIM_CELLS)
} else {
  set trim_cells $::env(CLOCK_DELAY_CELLS)
}

# Try each delay cell in front of each early group, on the placement
# estimate corrected by each group's offset from the extraction
estimate_parasitics -placement
set trimmed {}
foreach driver $early {
  set pins {}
  set offsets [dict create]
  set miss_before 0.0
  dict for { scene data } $routed {
    lassign $data groups mean
    set members [dict get $groups $driver]
    set pins [lmap member $members { lindex $member 0 }]
    set times [lmap member $members { lindex $member 1 }]
    set estimated [lmap pin $pins { clock_arrival $pin clk $scene }]
    dict set offsets $scene [expr { [tcl::mathfunc::min {*}$times] - [tcl::mathfunc::min {*}$estimated] }]
    set miss_before [expr { $miss_before + [window_miss $times $mean] }]
  }
  set buffer [insert_buffer -load_pins $pins -buffer_cell [lindex $trim_cells 0] \
    -buffer_name clock_routed_trim -net_name clock_routed_trim_net]
  set means [dict map { scene data } $routed { lindex $data 1 }]
  set best [best_trim_cell $buffer $trim_cells $pins $offsets $means $miss_before 1]
  if { $best eq "" } {
    remove_buffers [list $buffer]
  } else {
    replace_cell $buffer $best
    set_dont_touch $buffer
    lappend trimmed [get_full_name $buffer]
  }
}
utl::info FLW 990 [format "Trimmed %d of %d early register groups into %.1f ps about the mean of all sinks." \
  [llength $trimmed] [llength $early] $::env(CLOCK_ROUTED_WINDOW)]

# Place the new buffers without moving the rest, and route their nets
if { [llength $trimmed] > 0 } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $trimmed [$inst getName]] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -start_incremental
  foreach name $trimmed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args

  # Repair the paths that the trims moved, on the extraction, and route the
  # changed nets again
  # A trimmed output register lost setup against the port's budget, and a
  # trimmed scan path lost hold, so the trim needs a repair of its own.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_clock_trim.spef
  read_spef $::env(RESULTS_DIR)/5_2_clock_trim.spef
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  # Size each trim again on the extraction of its routed nets
  # The placement estimate misses the trims' routed wires by up to 10 ps
  # at SS behind weak leaf buffers; a size change keeps the wires, and the
  # nets that it changes are routed again below.
  set means [dict create]
  set zero [dict create]
  dict for { scene setting } $scenes {
    lassign $setting partition_means shift
    dict set means $scene [lindex [routed_arrivals $scene $masters $partition_means $shift] 1]
    dict set zero $scene 0.0
  }
  set resized 0
  foreach name $trimmed {
    set buffer [get_cells $name]
    set before [get_property $buffer ref_name]
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set pins [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    unset_dont_touch $buffer
    set best [best_trim_cell $buffer $trim_cells $pins $zero $means 1e9 0]
    replace_cell $buffer $best
    set_dont_touch $buffer
    if { [get_property $buffer ref_name] ne $before } {
      incr resized
    }
  }
  utl::info FLW 993 "Sized $resized of [llength $trimmed] trims again on the extraction."
  repair_timing_helper
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName] } {
      lappend changed $inst
    }
  }
  utl::info FLW 992 "Timing repair after the trim changed [llength $changed] cells."
  if { [llength $changed] > 0 } {
    set locked {}
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0 } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_route -start_incremental
    foreach inst $changed {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
  }
}
