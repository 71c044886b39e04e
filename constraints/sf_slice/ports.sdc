# Slice ports

# Drive and load the ports as the mesh stop does
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count budgets from the mean clock arrival at the slice's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tester timing on every port while shifting
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$outside -max 3000 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 3000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
}

# Leave the mesh stop 380 ps to every input and 430 ps from every output
# The hold side reaches 30 ps past the mean clock arrival: the mesh stop's
# registers may be clocked up to 20 ps either side of the slice's mean, and
# the derate on its clock adds up to 16 ps at the fast corner, of which the
# slice's own early derate covers part. At 20 ps, flat timing left an output
# 2.3 ps short of hold at the late end of the window.
set mesh_to_slice 380
set slice_to_mesh 430
set clock_window 30
if {$sdc_mode ne "shift"} {

  # Request ports, with configuration packets on port 0
  set requests [get_ports -filter "direction == input" {req0_* req1_*}]
  set_input_delay {*}$outside -max $mesh_to_slice $requests
  set_input_delay {*}$outside -min -$clock_window $requests
  set ready [get_ports -filter "direction == output" {req0_* req1_*}]
  set_output_delay {*}$outside -max $slice_to_mesh $ready
  set_output_delay {*}$outside -min -$clock_window $ready

  # Response ports
  set responses [get_ports -filter "direction == output" {rsp0_* rsp1_*}]
  set_output_delay {*}$outside -max $slice_to_mesh $responses
  set_output_delay {*}$outside -min -$clock_window $responses
  set accepted [get_ports -filter "direction == input" {rsp0_* rsp1_*}]
  set_input_delay {*}$outside -max $mesh_to_slice $accepted
  set_input_delay {*}$outside -min -$clock_window $accepted

  # Back-invalidation port and its credits
  set invalidations [get_ports -filter "direction == output" bi_*]
  set_output_delay {*}$outside -max $slice_to_mesh $invalidations
  set_output_delay {*}$outside -min -$clock_window $invalidations
  set_input_delay {*}$outside -max $mesh_to_slice [get_ports bi_credit]
  set_input_delay {*}$outside -min -$clock_window [get_ports bi_credit]

  # Reset shared with the mesh stop
  set_input_delay {*}$outside -max $mesh_to_slice [get_ports rst_n]
  set_input_delay {*}$outside -min -$clock_window [get_ports rst_n]

  # Test controls and scan chains at speed
  set test [get_ports {test_mode scan_in*}]
  set_input_delay {*}$outside -max $mesh_to_slice $test
  set_input_delay {*}$outside -min -$clock_window $test
  set_output_delay {*}$outside -max $slice_to_mesh [get_ports scan_out*]
  set_output_delay {*}$outside -min -$clock_window [get_ports scan_out*]

  # Give scan enable the whole cycle in layout, where it is left free, so that
  # its tree is not sized for a speed that no mode asks of it
  set enable_delay [expr {$sdc_mode eq "flow" ? 0 : $mesh_to_slice}]
  set_input_delay {*}$outside -max $enable_delay [get_ports scan_en]
  set_input_delay {*}$outside -min -$clock_window [get_ports scan_en]
}

# Hold each bank's reserved reason bit at its tied value
# Bit 1 of a bank's bi_reason is tied low inside the bank, so the bank's
# timing view gives that pin no arc from the clock, and the register that
# takes it at the top would count as unconstrained.
set_case_analysis 0 [get_pins {u_bank*/bi_reason[1]}]
