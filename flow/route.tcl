set checkpoint 6_1_global_route.odb
source [file dirname [info script]]/open.tcl
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1

# ANTENNAS ON THE GLOBAL ROUTES
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_antennas -report_file $report_dir/antenna_global.txt

# DETAILED ROUTE
# One detailed route in this session. The antennas that the router's own wires
# leave get their diodes in a fresh session (route_antenna.tcl): a second
# detailed route in the same session stalled on Metal4 to TopMetal1 markers,
# at 20 minutes an iteration on one thread.
detailed_route -output_drc $report_dir/route_drc_detail.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/antenna_detail.txt
write_db $build_dir/6_2_detail_route.odb
