# Clock tree preparation

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the memories' clock pins off the clock while the tree is built
# The tree builder would give them a macro tree of their own with its own
# insertion; they are hung on the register tree afterwards instead.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set port [get_lib_pins -quiet "*/[$master getName]/[[$iterm getMTerm] getName]"]
    if { $port ne "" && [get_property [lindex $port 0] is_register_clock] } {
      lappend ::memory_clock_pins [list $inst [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 970 "Took [llength $::memory_clock_pins] memory clock pins off the tree."
