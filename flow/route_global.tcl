set checkpoint 5_cts.odb
source [file dirname [info script]]/open.tcl
read_sdc $::env(SDC)
source [file dirname [info script]]/link_resets.tcl
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]

proc report_corners {stage} {
  set summary [open $::report_dir/$stage.txt w]
  foreach corner {slow fast} {
    puts $summary [format "%s wns_ns %.3f tns_ns %.3f hold_ns %.3f" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
  close $summary
  puts [exec cat $::report_dir/$stage.txt]
}

# GLOBAL ROUTE
# Clock nets keep to Metal4 and above, as the tree was built for.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners route_global_before_repair

# REPAIR ON GLOBAL ROUTES
# As after the tree, setup is repaired in mission mode and hold on the
# mode-free constraints.
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
unset_case_analysis [get_ports {test_mode scan_en}]
unset_path_exceptions -hold -to [get_pins */SCD]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.2 -max_buffer_percent 10 -verbose
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_corners route_global
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $report_dir/route_global_timing.txt
report_clock_latency -digits 3 >> $report_dir/route_global_timing.txt
write_db $build_dir/6_1_global_route.odb

