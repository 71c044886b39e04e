# Slice, layout

# Time the functional mode with scan enable free, so that placement and
# repair also see the shift paths and fix their hold at speed
set sdc_mode flow
source [file join [file dirname [info script]] clock.sdc]

# Hold test mode off: every mode holds it constant, so no path from it is
# ever timed, and at speed it would ask for a tree to every memory enable
set_case_analysis 0 [get_ports test_mode]
source [file join [file dirname [info script]] ports.sdc]

# Leave the scan enable net untimed: every mode holds it constant, and its
# tree into the partitions' enables would otherwise be repaired for speed
set_false_path -from [get_ports scan_en]
