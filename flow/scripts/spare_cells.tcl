# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]

# Spare groups, each of one tie cell and the cells below
# The kit has no multiplexer cell, so AO22 serves as one, with its select
# inverted by a spare inverter of the same group.
set spare_share 0.01
set spare_kinds {
  inv1 INVx2   inverter
  inv2 INVx2   inverter
  nand NAND2x1 nand
  nor  NOR2x1  nor
  mux  AO22x1  mux
  flop SDFHx1  flop
}

# Take every spare and its tie cell in the first threshold flavor, the taps'
if { ![regexp {_(ASAP7_75t_[A-Z]+)$} $::env(TAP_CELL_NAME) -> flavor] } {
  utl::error FLW 950 "No threshold flavor in the tap cell $::env(TAP_CELL_NAME)."
}
set tie_master [$db findMaster TIELOx1_$flavor]
set tie_port L
set spare_masters {}
foreach { role cell kind } $spare_kinds {
  set master [$db findMaster ${cell}_$flavor]
  if { $master == "NULL" } {
    utl::error FLW 951 "No cell ${cell}_$flavor for the spare $role."
  }
  lappend spare_masters $role $master $kind
}

# Count the standard cells of the synthesized netlist that the floorplan read
set synthesized 0
set known [dict create]
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
while { [gets $netlist line] >= 0 } {
  if { ![regexp {^\s*([A-Za-z_]\w*)\s+\S+\s*\(} $line -> cell] || $cell eq "module" } {
    continue
  }
  if { ![dict exists $known $cell] } {
    set master [$db findMaster $cell]
    dict set known $cell [expr { $master != "NULL" && ![$master isBlock] }]
  }
  incr synthesized [dict get $known $cell]
}
close $netlist
set per_group [expr { [llength $spare_kinds] / 3 }]
set group_count [expr { max(1, round($spare_share * $synthesized / $per_group)) }]

# Keep a level's set number of groups where it gives one
if { [info exists ::env(SPARE_GROUPS)] && $::env(SPARE_GROUPS) ne "" } {
  set group_count $::env(SPARE_GROUPS)
}
utl::info FLW 952 "$synthesized synthesized standard cells: $group_count spare groups of $per_group cells."

# Measure a group in one row, the shortest row piece that takes spares
set group_width [$tie_master getWidth]
foreach { role master kind } $spare_masters {
  incr group_width [$master getWidth]
}

# Gather the keep-outs: macros and partitions with any halo that they carry,
# the approach to their pin edges, and every blockage
# The rows were cut at the floorplan around each macro and its halo, so the
# rows left mark the rest. Spares stay 10 um clear of macro and partition
# pins, where hold and slew repair put their buffers: with a group 8 um from
# the bank's sampler pins, six hold buffers there broke the slew limit. The
# soft blockage of the slice's bus band counts too, because its tracks are
# for the bank buses.
set pin_clearance [expr { round(10.0 * [$block getDbUnitsPerMicron]) }]
set keepouts {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margins {0 0 0 0}
  if { $halo != "NULL" } {
    set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lassign $margins left bottom right top
  lappend keepouts [list [expr { [$box xMin] - $left }] [expr { [$box yMin] - $bottom }] \
    [expr { [$box xMax] + $right }] [expr { [$box yMax] + $top }]]
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] != "NULL" } {
      set pin [$iterm getBBox]
      lappend pins [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    }
  }
  if { [llength $pins] > 0 } {
    lappend keepouts [list [expr { [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 0 }]] - $pin_clearance }] \
      [expr { [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 1 }]] - $pin_clearance }] \
      [expr { [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 2 }]] + $pin_clearance }] \
      [expr { [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 3 }]] + $pin_clearance }]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Cut the rows inside the core into free pieces, each row piece a list of
# row, y, left and right
set core [$block getCoreArea]
set pieces {}
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [$box yMin]
  set high [$box yMax]
  if { $low < [$core yMin] || $high > [$core yMax] } {
    continue
  }
  set spans [list [list [expr { max([$box xMin], [$core xMin]) }] [expr { min([$box xMax], [$core xMax]) }]]]
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if { $bottom >= $high || $top <= $low } {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span start end
      if { $right <= $start || $left >= $end } {
        lappend cut $span
        continue
      }
      if { $left > $start } {
        lappend cut [list $start $left]
      }
      if { $right < $end } {
        lappend cut [list $right $end]
      }
    }
    set spans $cut
  }
  foreach span $spans {
    lassign $span start end
    if { $end - $start >= $group_width } {
      lappend pieces [list $row $low $start $end]
      set free_area [expr { $free_area + double($end - $start) * ($high - $low) }]
    }
  }
}
if { [llength $pieces] == 0 } {
  utl::error FLW 953 "No free row piece holds a spare group."
}

# Note where the level's own logic is placed
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  lappend logic [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] \
    [expr { double([$master getWidth]) * [$master getHeight] }]
}

# Return the group sites of a square lattice of the pitch, as lists of the
# lattice point's x and y and its column and row
# A lattice point takes a group where it lies on a free row piece and where
# placement put logic on at least a twentieth of the square around it. That
# keeps the slice's spares in its west strip, out of the rows north and south
# of the bank column, which its logic does not use.
proc lattice_sites { pitch } {
  upvar pieces pieces logic logic core core
  set x0 [$core xMin]
  set y0 [$core yMin]
  array set filled {}
  foreach { x y area } $logic {
    set key [expr { int(($x - $x0) / $pitch) }],[expr { int(($y - $y0) / $pitch) }]
    set filled($key) [expr { ([info exists filled($key)] ? $filled($key) : 0.0) + $area }]
  }
  set sites {}
  foreach piece $pieces {
    lassign $piece row low start end
    set high [expr { $low + [[$row getSite] getHeight] }]
    set j [expr { int(ceil(($low - $y0) / $pitch - 0.5)) }]
    set y [expr { $y0 + ($j + 0.5) * $pitch }]
    if { $y >= $high } {
      continue
    }
    for { set i [expr { int(ceil(($start - $x0) / $pitch - 0.5)) }] } \
      { $x0 + ($i + 0.5) * $pitch < $end } { incr i } {
      if { [info exists filled($i,$j)] && $filled($i,$j) >= 0.05 * $pitch * $pitch } {
        lappend sites [list [expr { $x0 + ($i + 0.5) * $pitch }] $y $i $j]
      }
    }
  }
  return [lsort -integer -index 3 [lsort -integer -index 2 $sites]]
}

# Shrink the pitch from an even share of the free rows until the lattice
# gives enough sites, then take the sites evenly from the list
set pitch [expr { sqrt($free_area / $group_count) }]
set sites [lattice_sites $pitch]
while { [llength $sites] < $group_count } {
  set pitch [expr { 0.97 * $pitch }]
  if { $pitch < 2 * $group_width } {
    utl::error FLW 954 "The logic area holds [llength $sites] spare groups of $group_count."
  }
  set sites [lattice_sites $pitch]
}
set chosen {}
for { set group 0 } { $group < $group_count } { incr group } {
  lappend chosen [lindex $sites [expr { int(($group + 0.5) * [llength $sites] / $group_count) }]]
}
utl::info FLW 955 [format "Spare groups on a lattice of %.2f um, %d of its %d sites taken." \
  [expr { $pitch / double([$block getDbUnitsPerMicron]) }] $group_count [llength $sites]]

# Collect the free stretches of every row piece between the legalized cells,
# by the y of their row
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] || [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_height } {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
set gaps [dict create]
set row_of [dict create]
foreach piece $pieces {
  lassign $piece row low start end
  dict set row_of $low $row
  set cursor $start
  set cells [expr { [dict exists $taken $low] ? [lsort -integer -index 0 [dict get $taken $low]] : {} }]
  foreach cell $cells {
    lassign $cell left right
    if { $right <= $cursor || $left >= $end } {
      continue
    }
    if { $left > $cursor } {
      dict lappend gaps $low [list $cursor $left]
    }
    set cursor [expr { max($cursor, $right) }]
  }
  if { $cursor < $end } {
    dict lappend gaps $low [list $cursor $end]
  }
}

# Put a cell into the free stretch nearest to a point and return its corner
# The stretch is cut where the cell lands, so that no two spares overlap.
proc place_in_gap { inst x y } {
  upvar gaps gaps row_of row_of row_height row_height
  set width [[$inst getMaster] getWidth]
  set best {}
  set rows [lsort -real -index 0 [lmap low [dict keys $gaps] { list [expr { abs($low + $row_height / 2 - $y) }] $low }]]
  foreach entry $rows {
    lassign $entry row_distance low
    if { [llength $best] > 0 && $row_distance >= [lindex $best 0] } {
      break
    }
    set site [[[dict get $row_of $low] getSite] getWidth]
    set index 0
    foreach gap [dict get $gaps $low] {
      lassign $gap start end
      if { $end - $start >= $width } {
        set left [expr { min(max($x - $width / 2.0, $start), $end - $width) }]
        set left [expr { $start + int(($left - $start) / $site) * $site }]
        set distance [expr { $row_distance + abs($left + $width / 2 - $x) }]
        if { [llength $best] == 0 || $distance < [lindex $best 0] } {
          set best [list $distance $low $index $left]
        }
      }
      incr index
    }
  }
  if { [llength $best] == 0 } {
    utl::error FLW 957 "No free stretch holds [$inst getName]."
  }
  lassign $best distance low index left
  lassign [lindex [dict get $gaps $low] $index] start end
  set remaining {}
  if { $left > $start } {
    lappend remaining [list $start $left]
  }
  if { $left + $width < $end } {
    lappend remaining [list [expr { $left + $width }] $end]
  }
  dict set gaps $low [lreplace [dict get $gaps $low] $index $index {*}$remaining]
  $inst setOrient [[dict get $row_of $low] getOrient]
  $inst setLocation $left $low
  $inst setPlacementStatus PLACED
  return [list $left $low]
}

# Create each group at its lattice point, tie cell first, every input on the tie
# Each cell goes into the nearest free stretch, so that no placed cell moves,
# and every cell and tie net is kept as it is (dont_touch). The groups come
# after the clock tree: with spare flops present, the tree builder put the
# slice's registers 70 ps earlier against the partitions, 52 ps off the mean
# of all sinks, and a dont_touch flop stops it.
set listing [open $::env(RESULTS_DIR)/5_1_grt_spares.tsv w]
puts $listing "# spare cells placed after the clock tree, written by flow/scripts/spare_cells.tcl"
puts $listing "# base $synthesized synthesized standard cells, share $spare_share, groups $group_count"
puts $listing "instance\tmaster\tkind\tgroup\tx_um\ty_um"
set dbu [$block getDbUnitsPerMicron]
set group 0
foreach site $chosen {
  lassign $site x y
  incr group

  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm $tie_port] connect $tie_net
  set cells [list tie $tie]
  foreach { role master kind } $spare_masters {
    set inst [odb::dbInst_create $block $master spare_${group}_$role]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $tie_net
      }
    }
    lappend cells $kind $inst
  }

  foreach { kind inst } $cells {
    lassign [place_in_gap $inst $x $y] left low
    $inst setDoNotTouch 1
    puts $listing [format "%s\t%s\t%s\t%d\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] $kind $group \
      [expr { double($left) / $dbu }] [expr { double($low) / $dbu }]]
  }
  $tie_net setDoNotTouch 1
}
close $listing

global_connect
utl::info FLW 956 "Placed [expr { $group_count * ($per_group + 1) }] spare and tie cells in $group_count groups."
