# Placed design report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage [expr { [info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place" }]
set out $::env(REPORTS_DIR)/$stage

# Load the design with the functional constraints
# Behind a built tree the clock wires are estimated on M5, as the tree was,
# and the constraints are read once parasitics exist, so that port delays
# count from the mean clock arrival at the registers.
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if { $stage ne "3_place" } {
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
}
estimate_parasitics -placement
read_sdc $::env(REPORT_SDC)
if { $stage ne "3_place" } {
  set_propagated_clock [all_clocks]
}

# Report setup at the slow corner
report_worst_slack -max > $out.wns.rpt
report_tns > $out.tns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end > $out.endpoints.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out.paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format summary > $out.top20.rpt
report_check_types -max_slew -max_capacitance -violators > $out.electrical.rpt

# Group the failing endpoints by register, with their start registers
# Bit indices and the flop's own suffix are dropped, so each line names one
# register of the RTL and the registers that its worst paths start from.
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  foreach name {end start} {
    regsub {(\$_[A-Z0-9_]+_)?/[A-Za-z0-9_]+$} [set $name] {} $name
    regsub -all {\[[0-9]+\]} [set $name] {[*]} $name
  }
  if { ![dict exists $groups $end] } {
    dict set groups $end [list 0 $slack {}]
  }
  lassign [dict get $groups $end] count worst starts
  if { [lsearch -exact $starts $start] < 0 && [llength $starts] < 3 } {
    lappend starts $start
  }
  dict set groups $end [list [incr count] [expr { min($worst, $slack) }] $starts]
}
set report [open $out.failing.rpt w]
foreach { end entry } [lsort -stride 2 -index {1 1} -real $groups] {
  lassign $entry count worst starts
  puts $report [format "%9.1f %6d  %s  <-  %s" $worst $count $end [join $starts ", "]]
}
close $report
utl::info FLW 950 "[string trim [exec cat $out.wns.rpt]], [string trim [exec cat $out.tns.rpt]]"

# Count cells by threshold flavour and kind
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  } elseif { [regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour] } {
    set kind $flavour
  } else {
    set kind other
  }
  dict incr counts $kind
  if { ![dict exists $area $kind] } {
    dict set area $kind 0.0
  }
  dict set area $kind [expr { [dict get $area $kind] \
    + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
}
set cells 0
dict for { kind count } $counts {
  if { $kind ne "macro" } {
    incr cells $count
  }
}
set report [open $out.cells.rpt w]
dict for { kind count } $counts {
  puts $report [format "%-6s %8d %7.1f%% %12.1f um2" $kind $count \
    [expr { 100.0 * $count / max($cells, 1) }] [dict get $area $kind]]
}
close $report
utl::info FLW 951 "Cells: [string map {\n {; }} [string trim [exec cat $out.cells.rpt]]]"

# Count cells farther from a tap in their own row than the kit allows
set taps [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^TAPCELL} [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set limit [expr { $::env(TAP_CHECK_DISTANCE) * $dbu }]
set far 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set centre [expr { $x + [$master getWidth] / 2 }]
  set nearest 1e18
  if { [dict exists $taps $y] } {
    foreach tap [dict get $taps $y] {
      set nearest [expr { min($nearest, abs($tap - $centre)) }]
    }
  }
  if { $nearest > $limit } {
    incr far
  }
}
utl::info FLW 954 "$far cells lie more than $::env(TAP_CHECK_DISTANCE) um from a tap in their row."
if { $far > 0 } {
  utl::error FLW 955 "$far cells are beyond the tap distance."
}

# Trace every scan chain from its input port to its output port
# Repair may have put buffers or inverter pairs on a chain, so the trace
# follows repeaters from each net until it meets the next scan input. At the
# top a chain may run through a partition, from its scan input pin to the
# scan output pin of the same bit.
proc next_in_chain { net } {
  set nets [list $net]
  set seen {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [lsearch -exact $seen $net] >= 0 } {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if { [regexp {^scan_out} [$bterm getName]] } {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SI" } {
        return [list flop [$iterm getInst]]
      }
      if { [[[$iterm getInst] getMaster] isBlock] && [regexp {^scan_in(\[[0-9]+\])$} $pin -> bit] } {
        return [list partition [[[$iterm getInst] findITerm "scan_out$bit"] getNet]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend nets $output
        }
      }
    }
  }
  return [list none ""]
}

set report [open $out.scan.rpt w]
set broken 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit] } {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set partitions 0
  set end "nothing"
  while { $net != "NULL" && $length + $partitions <= [llength [$block getInsts]] } {
    lassign [next_in_chain $net] kind found
    if { $kind eq "flop" } {
      incr length
      set net [[$found findITerm QN] getNet]
    } elseif { $kind eq "partition" } {
      incr partitions
      set net $found
    } else {
      if { $kind eq "port" } {
        set end $found
      }
      break
    }
  }
  if { $end ne "scan_out\[$bit\]" } {
    incr broken
  }
  puts $report [format "scan_in\[%s\] %6d flops, %d partitions, to %s" $bit $length \
    $partitions $end]
}
close $report
utl::info FLW 952 "Scan chains: [string map {\n {; }} [string trim [exec cat $out.scan.rpt]]]"
if { $broken > 0 } {
  utl::error FLW 953 "$broken scan chains do not reach their own output."
}

# Estimate routing congestion from a trial global route
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $out.congestion.rpt -verbose
