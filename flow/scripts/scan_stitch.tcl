# Scan chain stitching by location

set block [ord::get_db_block]
set chain_bits $::env(SCAN_CHAIN_BITS)
set chain_count [llength $chain_bits]

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SI] == "NULL" || [[$inst getMaster] isBlock] } {
    continue
  }
  if { ![$inst isPlaced] } {
    utl::error FLW 940 "Scan flop [$inst getName] is not placed; stitch after global placement."
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
if { [llength $flops] < $chain_count } {
  utl::error FLW 941 "[llength $flops] scan flops for $chain_count chains."
}

# Run each chain out along the long side of the flops' area and back
# Bands across the long side hold equal counts, so the chains are balanced. A
# chain runs away from the scan ports in the near half of its band and back in
# the far half, so both of its ends lie on the side of the ports.
set xs [lmap flop $flops { lindex $flop 1 }]
set ys [lmap flop $flops { lindex $flop 2 }]
set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
if { $width >= $height } {
  set along 1
  set across 2
} else {
  set along 2
  set across 1
}

set port_along 0.0
foreach bit $chain_bits {
  set pin_box [[$block findBTerm "scan_in\[$bit\]"] getBBox]
  if { $along == 1 } {
    set port_along [expr { $port_along + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 }]
  } else {
    set port_along [expr { $port_along + ([$pin_box yMin] + [$pin_box yMax]) / 2.0 }]
  }
}
set port_along [expr { $port_along / $chain_count }]
set along_values [expr { $along == 1 ? $xs : $ys }]
set middle [expr { ([tcl::mathfunc::max {*}$along_values] + [tcl::mathfunc::min {*}$along_values]) / 2.0 }]
set outward [expr { $port_along <= $middle ? "-increasing" : "-decreasing" }]
set inward [expr { $port_along <= $middle ? "-decreasing" : "-increasing" }]

set sorted [lsort -integer -index $across $flops]
set total [llength $sorted]
set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $total / $chain_count }]
  set last [expr { ($chain + 1) * $total / $chain_count - 1 }]
  set band [lrange $sorted $first $last]
  set half [expr { [llength $band] / 2 }]
  set out [lsort -integer $outward -index $along [lrange $band 0 [expr { $half - 1 }]]]
  set back [lsort -integer $inward -index $along [lrange $band $half end]]
  lappend chains [concat $out $back]
}

# Return the net on a pin, making one for a pin that has none
proc pin_net { iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Drive a scan output port from the chain's last flop
# The port buffer that synthesis left on the tied-off output is reused, or a
# buffer is added, so that the port load stays off the flop's functional net.
proc connect_scan_out { bterm chain_end last_flop } {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  set driver "NULL"
  if { $port_net != "NULL" } {
    foreach iterm [$port_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
  }

  if { $driver != "NULL" && [llength [$driver getITerms]] > 0 \
      && [regexp {^BUF} [[$driver getMaster] getName]] } {
    [$driver findITerm A] connect $chain_end
    return
  }

  if { $port_net != "NULL" } {
    $bterm disconnect
  }
  regexp {_(ASAP7_75t_[A-Z]+)$} [[$last_flop getMaster] getName] -> suffix
  set buffer_master [[ord::get_db] findMaster BUFx2_$suffix]
  set name "scan_out_buffer_[regsub -all {[^0-9]} [$bterm getName] {}]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set out_net [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm A] connect $chain_end
  [$buffer findITerm Y] connect $out_net
  $bterm connect $out_net
  set location [$last_flop getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
}

set index 0
foreach bit $chain_bits chain $chains {
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 942 "The design has no scan_in\[$bit\] or scan_out\[$bit\] port."
  }

  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in_$bit"]
    $scan_in connect $previous
  }
  foreach flop $chain {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [pin_net [$inst findITerm QN] "scan_chain_${bit}_[incr index]"]
  }
  connect_scan_out $scan_out $previous [lindex $chain end 0]
  utl::info FLW 943 "Chain $bit: [llength $chain] flops."
}

# Remove tie cells that no longer drive anything
foreach inst [$block getInsts] {
  if { ![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]] } {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$iterm isOutputSignal] \
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      set used 1
    }
  }
  if { !$used } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$iterm isOutputSignal] } {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

global_connect
utl::info FLW 944 "Stitched [llength $flops] flops into $chain_count chains."
