# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net, creating it for a port that drives nothing yet
set scan_enable [$block findBTerm scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 930 "The design has no scan_en port."
}
set scan_enable_net [$scan_enable getNet]
if { $scan_enable_net == "NULL" } {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# Replace each DFFHQN flop by the SDFH flop of the same drive and threshold
# The scan flop has the same D, CLK and QN pins, so the connections carry over.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if { $scan_master == "NULL" } {
    utl::error FLW 931 "No scan flop SDFHx${drive}_$suffix for [$inst getName]."
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

# Fail on any flop or latch that is left out of scan
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL)} $master_name] } {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if { [llength $plain] > 0 } {
  utl::error FLW 932 "[llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}

global_connect
utl::info FLW 933 "Swapped $swapped flops for scan flops."
