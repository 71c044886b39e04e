# Routing, supply and macro check of a final layout

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count signal nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  if { $pins >= 2 && [$net getWire] eq "NULL" } {
    incr unrouted
    puts "unrouted: [$net getName] ($pins pins)"
  }
}
puts "unrouted_nets $unrouted"

# Count supply pins that no supply net reaches, and supply nets without straps
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {POWER GROUND} } {
      incr unconnected
      if { $unconnected <= 20 } {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0 } {
    incr unconnected
    puts "supply net without straps: [$net getName]"
  }
}
puts "unconnected_supply_pins $unconnected"

# Check that each macro is fixed, inside the core, on a legal orientation, and
# clear of every other macro
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set faults {}
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
    || [$box yMax] > [$core yMax] } {
    lappend faults "outside the core"
  }
  if { [$inst getOrient] ni {R0 MX MY R180} } {
    lappend faults "orientation [$inst getOrient]"
  }
  foreach other $macros {
    if { $other eq $inst } {
      continue
    }
    set them [$other getBBox]
    if { [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] \
      && [$them yMin] < [$box yMax] } {
      lappend faults "overlaps [$other getName]"
    }
  }
  if { [llength $faults] > 0 } {
    incr illegal
    puts "illegal macro: [$inst getName]: [join $faults {, }]"
  }
}
puts "macros [llength $macros]"
puts "illegal_macros $illegal"
puts "ROUTE CHECK DONE"
