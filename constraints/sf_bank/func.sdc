# Bank partition, functional mode

set sdc_mode func
source [file join [file dirname [info script]] clock.sdc]

# Hold the test controls off in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
