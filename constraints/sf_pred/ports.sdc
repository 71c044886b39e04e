# Predictor partition ports

# Drive and load the ports as the top does
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count budgets from the mean clock arrival at the predictor's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tester timing while shifting: the slice's 3 ns and up to 1 ns across the top
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 4000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
}

# Give the top 420 ps for a lookup, through its port register and hash, and for
# the clear request, since the predictor's logic behind both is deep. Other
# inputs get 550 ps, predictions 520 ps and the busy flag 450 ps, each with
# 100 ps of clock offset across the boundary.
set lookup_to_predictor 420
set top_to_predictor 550
set predictor_to_top 520
set busy_to_top 450
if {$sdc_mode ne "shift"} {

  # Lookup signatures, which the top hashes from its port registers
  set lookups [get_ports {lkp0_* lkp1_*}]
  set_input_delay {*}$outside -max $lookup_to_predictor $lookups
  set_input_delay {*}$outside -min 0 $lookups

  # Predictions from the output registers
  set predictions [get_ports {prd0_* prd1_*}]
  set_output_delay {*}$outside -max $predictor_to_top $predictions
  set_output_delay {*}$outside -min 0 $predictions

  # Training events from the top's training path
  set events [get_ports {trn0_* trn1_* trn2_* trn3_*}]
  set_input_delay {*}$outside -max $top_to_predictor $events
  set_input_delay {*}$outside -min 0 $events

  # Clear request and busy flag of the configuration unit
  set_input_delay {*}$outside -max $lookup_to_predictor [get_ports cfg_clear]
  set_input_delay {*}$outside -min 0 [get_ports cfg_clear]
  set_output_delay {*}$outside -max $busy_to_top [get_ports cfg_busy]
  set_output_delay {*}$outside -min 0 [get_ports cfg_busy]

  # Reset from the top's reset pipeline
  set_input_delay {*}$outside -max $top_to_predictor [get_ports rst_n]
  set_input_delay {*}$outside -min 0 [get_ports rst_n]

  # Test controls and scan chains at speed
  set test [get_ports {test_mode scan_in*}]
  set_input_delay {*}$outside -max $top_to_predictor $test
  set_input_delay {*}$outside -min 0 $test
  set_output_delay {*}$outside -max $predictor_to_top [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]

  # Give scan enable the whole cycle in layout, where it is left free, so that
  # its tree is not sized for a speed that no mode asks of it
  set enable_delay [expr {$sdc_mode eq "flow" ? 0 : $top_to_predictor}]
  set_input_delay {*}$outside -max $enable_delay [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
