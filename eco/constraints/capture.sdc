source [file join [file dirname [info script]] .. .. constraints capture.sdc]

# OBSERVATION FLOPS
# The observe-only flops at the SRAM inputs capture only in test mode, where
# every capture pulse follows the last shift edge by at least one tester
# cycle, and their clock gate is closed in mission mode. Their data pins get
# the scan inputs' bound, one 40 ns tester cycle, and keep their hold check:
# the macros' negative setup on the shared pins and four XOR levels leave them
# 1.4 to 1.9 ns short of one core period.
set_max_delay 40.0 -ignore_clock_latency -to [get_pins -of_objects [get_cells -quiet *.observe*] -filter "name == D"]
