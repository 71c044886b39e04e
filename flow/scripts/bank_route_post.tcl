# Slew repair on the routed bank

# Repair slew and load on the extraction of the routed nets
# At 74% of the core, detours took three long two-pin nets of the bank's
# first routed layout of release 1.3 9 to 19% over the 320 ps slew limit
# that the repair before routing had met. A margin on that repair instead
# left one net over and cost 17 ps of setup.
set block [ord::get_db_block]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_slew_repair.spef
read_spef $::env(RESULTS_DIR)/5_2_slew_repair.spef

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
repair_design_helper

# Find the cells that the repair added or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  }
}
utl::info FLW 996 "Slew repair on the routed bank changed [llength $changed] cells."

# Place the changed cells with every other cell held, and route their nets again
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
