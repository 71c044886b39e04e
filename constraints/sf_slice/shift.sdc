# Slice, scan shift

set sdc_mode shift
source [file join [file dirname [info script]] clock.sdc]

# Hold test mode and scan enable on while shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
