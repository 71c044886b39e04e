# Placed design report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage [expr { [info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place" }]
set out $::env(REPORTS_DIR)/$stage

# Load the placed design with the functional constraints
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { $stage ne "3_place" } {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Report setup at the slow corner
report_worst_slack -max > $out.wns.rpt
report_tns > $out.tns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end > $out.endpoints.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $out.paths.rpt
report_check_types -max_slew -max_capacitance -violators > $out.electrical.rpt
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

# Trace every scan chain from its input port to its output port
# Repair may have put buffers or inverter pairs on a chain, so the trace
# follows repeaters from each net until it meets the next scan input.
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
      if { [[$iterm getMTerm] getName] eq "SI" } {
        return [list flop [$iterm getInst]]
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
  set end "nothing"
  while { $net != "NULL" && $length <= [llength [$block getInsts]] } {
    lassign [next_in_chain $net] kind found
    if { $kind eq "flop" } {
      incr length
      set net [[$found findITerm QN] getNet]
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
  puts $report [format "scan_in\[%s\] %6d flops to %s" $bit $length $end]
}
close $report
utl::info FLW 952 "Scan chains: [string map {\n {; }} [string trim [exec cat $out.scan.rpt]]]"
if { $broken > 0 } {
  utl::error FLW 953 "$broken scan chains do not reach their own output."
}

# Estimate routing congestion from a trial global route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_report_file $out.congestion.rpt -verbose

# Write the layout for pictures and early checks
write_def $::env(RESULTS_DIR)/$stage.def
