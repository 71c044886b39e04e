# Metal-only change on the routed layout

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# Read the change list: instance, pin and the net that the pin moves to
set changes {}
set list_file [open $::env(ECO_CHANGES)]
set line_number 0
while { [gets $list_file line] >= 0 } {
  incr line_number
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  set fields [split $line "\t"]
  if { [llength $fields] != 3 } {
    utl::error FLW 970 "$::env(ECO_CHANGES) line $line_number is not instance, pin and net: $line"
  }
  lappend changes $fields
}
close $list_file
if { [llength $changes] == 0 } {
  utl::error FLW 971 "$::env(ECO_CHANGES) lists no change."
}

# Record every cell's master, place and orientation, which must not change
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Take the routes of the present layout as the global router's start
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Move each listed pin to its net, making the net where it is new
set touched [dict create]
set guarded {}
foreach change $changes {
  lassign $change instance_name pin_name net_name
  set inst [$block findInst $instance_name]
  if { $inst == "NULL" } {
    utl::error FLW 972 "No instance $instance_name in the layout."
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm == "NULL" } {
    utl::error FLW 973 "Instance $instance_name ([[$inst getMaster] getName]) has no pin $pin_name."
  }
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $net_name]
    utl::info FLW 974 "New net $net_name."
  }
  set old_net [$iterm getNet]

  # Lift the spares' guard against repair for the edit, and put it back after
  foreach object [list $inst $net $old_net] {
    if { $object != "NULL" && [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend guarded $object
    }
  }
  if { $old_net != "NULL" } {
    if { [$old_net getName] eq $net_name } {
      utl::error FLW 975 "$instance_name/$pin_name is already on $net_name."
    }
    if { [$old_net getSigType] in {POWER GROUND} } {
      utl::error FLW 976 "$instance_name/$pin_name is on the supply net [$old_net getName]."
    }
    $iterm disconnect
    dict set touched [$old_net getName] 1
  }
  $iterm connect $net
  dict set touched $net_name 1
  utl::info FLW 977 "$instance_name/$pin_name: [expr { $old_net == "NULL" ? "unconnected" : [$old_net getName] }] -> $net_name"
}

foreach object $guarded {
  $object setDoNotTouch 1
}

# Clear the wires of every net whose pins changed, and route them again
foreach net_name [lsort [dict keys $touched]] {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  $net setWireOrdered 0
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Hold every other net's wires as they are while the touched nets route
set held {}
foreach net [$block getNets] {
  if { [dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getWire] != "NULL" && [$net getWireType] eq "ROUTED" } {
    $net setWireType FIXED
    lappend held $net
  }
}
utl::info FLW 984 "[llength $held] routed nets held fixed."

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
foreach { variable option } {
  OR_SEED -or_seed
  VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
  VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
  DETAILED_ROUTE_END_ITERATION -droute_end_iter
} {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    lappend route_args $option $::env($variable)
  }
}
detailed_route {*}$route_args
foreach net $held {
  $net setWireType ROUTED
}

# Check that the change stayed in metal and vias
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] } {
    utl::warn FLW 978 "Cell $name was added."
    incr faults
    continue
  }
  if { [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    utl::warn FLW 979 "Cell $name changed its master, place or orientation."
    incr faults
  }
  dict unset cells_before $name
}
foreach name [dict keys $cells_before] {
  utl::warn FLW 980 "Cell $name was removed."
  incr faults
}
if { $faults > 0 } {
  utl::error FLW 981 "The change moved, resized, added or removed $faults cells."
}
if { [file size $::env(REPORTS_DIR)/eco_route_drc.rpt] > 0 } {
  utl::error FLW 985 "Detailed routing left violations in $::env(REPORTS_DIR)/eco_route_drc.rpt."
}
if { ![design_is_routed] } {
  utl::error FLW 982 "The layout has unrouted nets after the change."
}

# Write the changed layout and the nets that were routed again
set net_list [open $::env(ECO_NETS) w]
foreach net_name [lsort [dict keys $touched]] {
  puts $net_list $net_name
}
close $net_list
utl::info FLW 983 "[dict size $touched] nets routed again after [llength $changes] pin changes."
write_db $::env(ECO_OUT_ODB)
