source [file dirname [info script]]/views_open.tcl

# EXTRACTION
# The kit's rules are nominal and give the typical corner. Slow and fast scale
# the capacitance by 1.12 and 0.88, as the finishing stage does.
set scale [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $views_dir/${design}_$corner.spef
