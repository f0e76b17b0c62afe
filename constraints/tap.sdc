source [file join [file dirname [info script]] at_speed.sdc]

# TEST PINS
# TAP access runs with the test pins low and the BIST enable free, which is
# what func times already; the mode stands on its own for the TAP reports
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# SCAN DATA PINS
# scan_en is held at 0 here, so every scan flop takes D and its SCD pin cannot
# change Q. The kit's setup check on SCD does not depend on SCE, so the chains
# would otherwise be timed as mission paths between clocks. They keep the shift
# period as a bound, which also bounds the chain hops between domains, and lose
# their hold check, which the shift mode makes. Every SCE pin is driven from
# the test_mode and scan_en gate, which flow/flow_checks.tcl asserts on the
# stitched database.
set_max_delay 40.0 -ignore_clock_latency -to [get_pins */SCD]
set_false_path -hold -to [get_pins */SCD]
