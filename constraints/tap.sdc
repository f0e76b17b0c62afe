source [file join [file dirname [info script]] at_speed.sdc]

# TEST PINS
# TAP access runs with the test pins low and the BIST enable free, which is
# what func times already; the mode stands on its own for the TAP reports
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
