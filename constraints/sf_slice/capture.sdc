# Slice, at-speed capture

set sdc_mode capture
source [file join [file dirname [info script]] clock.sdc]

# Hold test mode on and scan enable off while capturing, as the tester does
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
