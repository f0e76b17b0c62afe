source [file join [file dirname [info script]] at_speed.sdc]

# TEST PINS
# Capture pulses every clock at its own period with test_mode high, so each
# reset synchronizer passes rst_n straight through, and scan_en low, so the
# flops take their functional inputs
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
