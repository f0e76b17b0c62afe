source [file join [file dirname [info script]] at_speed.sdc]

# TEST PINS
# Memory BIST runs from the TAP with the test pins low, as in mission mode. Its
# enable is a register of the sequencer, which case analysis cannot hold, so
# the paths from the sequencer to the macros' BIST pins are timed in every mode
# and this one differs from func in name only.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
