source [file join [file dirname [info script]] at_speed.sdc]

# TEST PINS
# Mission mode holds scan shift and the reset bypass off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# SCAN DATA PINS
# scan_en is held at 0 here, so every scan flop takes D and its SCD pin cannot
# change Q; the kit's setup check on SCD does not depend on SCE, so the chains
# would otherwise be timed as functional paths between clocks. The shift mode
# times them. Every SCE pin is tied to scan_shift, which flow/flow_checks.tcl
# asserts on the stitched database.
set_false_path -to [get_pins */SCD]
