# Layout export as DEF and netlist

read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_OUT).def

# Leave cells without signal pins out of the netlist
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(LAYOUT_OUT).v
puts "wrote $::env(LAYOUT_OUT).def and $::env(LAYOUT_OUT).v"
