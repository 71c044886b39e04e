# Static IR drop estimate

set level $::env(IR_LEVEL)
set supply $::env(IR_SUPPLY_VOLTS)
set budget $::env(IR_BUDGET_PCT)
set out $::env(IR_OUT)
set failures 0

puts "static IR drop of $level, budget $budget% of $supply V"
foreach library $::env(IR_LIBS) {
  read_liberty $library
}
read_db $::env(IR_ODB)

# Read the constraints without the port drivers, which name the slow library
set channel [open $::env(IR_SDC)]
set text [read $channel]
close $channel
set channel [open $out.sdc w]
foreach line [split $text \n] {
  if { ![string match set_driving_cell* $line] } {
    puts $channel $line
  }
}
close $channel
read_sdc $out.sdc
set_propagated_clock [all_clocks]
source $::env(IR_RC_TCL)
if { $::env(IR_SPEF) ne "" } {
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}

# Give the layers above M7 the extraction rules' resistance, which the
# platform leaves at zero
foreach { layer resistance } $::env(IR_LAYER_RESISTANCE) {
  set_layer_rc -layer $layer -resistance $resistance
}

# Charge each memory and partition its full-rate power in watts
# The memories' Liberty is a model without realistic power, and a
# partition's view carries none, so both take the plan's figures.
set charged 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $::env(IR_INSTANCE_POWER) $master] } {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $::env(IR_INSTANCE_POWER) $master]
    incr charged
  }
}
puts "charged $charged memories and partitions with their full-rate power"

# Solve each supply net, fed at its pins on the top layer of the grid
foreach net { VDD VSS } {
  set_pdnsim_net_voltage -net $net -voltage [expr { $net eq "VDD" ? $supply : 0.0 }]
  analyze_power_grid -net $net -source_type $::env(IR_SOURCE_TYPE) \
    -error_file $out.$net.errors -voltage_file $out.$net.csv

  # Find the worst pin from the solution
  set channel [open $out.$net.csv]
  set worst 0.0
  set where ""
  gets $channel
  while { [gets $channel line] >= 0 } {
    set fields [split $line ,]
    set volts [lindex $fields end]
    if { ![string is double -strict $volts] } {
      continue
    }
    set drop [expr { $net eq "VDD" ? $supply - $volts : $volts }]
    if { $drop > $worst } {
      set worst $drop
      set where [lrange $fields 0 end-1]
    }
  }
  close $channel
  set percent [expr { 100.0 * $worst / $supply }]
  puts [format "%s worst drop %.2f mV (%.2f%%) at %s" $net [expr { 1000 * $worst }] $percent $where]
  if { $percent > $budget } {
    puts [format "FAIL: %s drop %.2f%% over the budget of %s%%" $net $percent $budget]
    incr failures
  } else {
    puts [format "PASS: %s drop %.2f%% within the budget of %s%%" $net $percent $budget]
  }
}

if { $failures > 0 } {
  puts "IR REPORT FAILED"
  exit 1
}
puts "IR REPORT PASSED"
