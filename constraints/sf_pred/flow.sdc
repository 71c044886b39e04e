# Predictor partition, layout

# Time the functional mode with the test controls free, so that placement and
# repair also see the shift paths and fix their hold at speed
set sdc_mode flow
source [file join [file dirname [info script]] clock.sdc]
source [file join [file dirname [info script]] ports.sdc]
