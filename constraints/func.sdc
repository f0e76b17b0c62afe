source [file join [file dirname [info script]] at_speed.sdc]

# TEST PINS
# Mission mode holds scan shift and the reset bypass off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
