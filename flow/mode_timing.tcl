set checkpoint 4_place.odb
source [file dirname [info script]]/open.tcl

# TIMING OF ONE MODE AT THE SLOW CORNER
# Ideal clocks and placement parasitics, 5% on-chip variation either way.
set mode $::env(MODE)
read_sdc constraints/$mode.sdc
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -digits 3 > $report_dir/place_timing_$mode.txt
set summary [open $report_dir/place_$mode.txt w]
puts $summary [format "%s wns_ns %.3f tns_ns %.3f hold_fast_ns %.3f" $mode \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min -corner fast]]
close $summary
puts [exec cat $report_dir/place_$mode.txt]
