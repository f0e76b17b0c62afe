set checkpoint 6_2_detail_route.odb
source [file dirname [info script]]/eco_common.tcl

# ANTENNAS LEFT BY THE DETAILED ROUTE
# Each gate that the check names gets a diode beside it. As in an ECO round,
# only the diodes are placed, the other cells stay where they are, and only the
# nets that gained a diode lose their wires and are routed again. The markers
# of that route, or else those of the first, are the routing stage's markers
# that the ECO's structure stage reads.
set nets [antenna_round route]
puts "ROUTE $nets nets given diodes after the detailed route"
if {[file exists $report_dir/eco_drc_antennaroute.rpt]} {
  file copy -force $report_dir/eco_drc_antennaroute.rpt $report_dir/route_drc.rpt
} else {
  file copy -force $report_dir/route_drc_detail.rpt $report_dir/route_drc.rpt
}
check_antennas -report_file $report_dir/antenna.txt
write_db $build_dir/6_route.odb

# PARASITICS OF THE ROUTED WIRES
# Extraction drops the router's patches, so it follows the checkpoint.
extract_corners 6_route
report_corners route
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $report_dir/route_timing.txt
report_checks -corner slow -path_delay min -group_path_count 10 -digits 3 >> $report_dir/route_timing.txt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 >> $report_dir/route_timing.txt
report_clock_latency -digits 3 >> $report_dir/route_timing.txt
