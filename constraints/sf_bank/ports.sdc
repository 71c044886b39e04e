# Bank partition ports

# Drive and load the ports as the top does
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count budgets from the mean clock arrival at the bank's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tester timing on every port while shifting
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$outside -max 3000 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 3000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
}

# Give the top half the period up to a bank input register, and 40% from a B5 register
set top_to_bank [expr {0.50 * $period}]
set bank_to_top [expr {0.40 * $period}]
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
