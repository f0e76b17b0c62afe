set checkpoint 6_eco3.odb
source [file dirname [info script]]/eco_common.tcl

# ANTENNAS LEFT BY THE ROUTER
antenna_round 1
check_antennas -report_file $report_dir/antenna_eco.txt
write_db $build_dir/6_eco.odb

# PARASITICS AND REPORTS
extract_corners 6_eco
report_corners eco
set report $report_dir/eco_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
foreach corner $corners {
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 3 >> $report
}
report_checks -corner slow -path_delay max -group_path_count 5 -digits 3 >> $report
puts "ECO final: [electrical_violators] slew and capacitance misses"
