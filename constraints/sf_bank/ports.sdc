# Bank partition ports

# Drive and load the ports as the top does
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count budgets from the mean clock arrival at the bank's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tester timing while shifting: the slice's 3 ns and up to 1 ns across the top
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 4000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
}

# Give the top 550 ps up to a bank input register, and 450 ps from a B5 register
# to its return register, 100 ps of clock offset across the boundary included
set top_to_bank 550
set bank_to_top 450
if {$sdc_mode ne "shift"} {

  # Requests and predictions from the top's launch registers
  set requests [get_ports -filter "direction == input" {req_* pred_*}]
  set_input_delay {*}$outside -max $top_to_bank $requests
  set_input_delay {*}$outside -min 0 $requests

  # Responses, back-invalidations, training events and write slots
  set results [get_ports -filter "direction == output" {req_* rsp_* bi_* trn_*}]
  set_output_delay {*}$outside -max $bank_to_top $results
  set_output_delay {*}$outside -min 0 $results

  # Back-invalidation release from the top's credit counter
  set_input_delay {*}$outside -max $top_to_bank [get_ports bi_release]
  set_input_delay {*}$outside -min 0 [get_ports bi_release]

  # Configuration registers, error counters and status
  set settings [get_ports -filter "direction == input" cfg_*]
  set_input_delay {*}$outside -max $top_to_bank $settings
  set_input_delay {*}$outside -min 0 $settings
  set status [get_ports -filter "direction == output" cfg_*]
  set_output_delay {*}$outside -max $bank_to_top $status
  set_output_delay {*}$outside -min 0 $status

  # Reset from the top's reset pipeline
  set_input_delay {*}$outside -max $top_to_bank [get_ports rst_n]
  set_input_delay {*}$outside -min 0 [get_ports rst_n]

  # Test controls and scan chains at speed
  set test [get_ports {test_mode scan_in*}]
  set_input_delay {*}$outside -max $top_to_bank $test
  set_input_delay {*}$outside -min 0 $test
  set_output_delay {*}$outside -max $bank_to_top [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]

  # Give scan enable the whole cycle in layout, where it is left free, so that
  # its tree is not sized for a speed that no mode asks of it
  set enable_delay [expr {$sdc_mode eq "flow" ? 0 : $top_to_bank}]
  set_input_delay {*}$outside -max $enable_delay [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
