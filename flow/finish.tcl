set checkpoint 6_eco.odb
source [file dirname [info script]]/corners.tcl
read_sdc $::env(SDC)
source [file dirname [info script]]/link_resets.tcl
set_propagated_clock [all_clocks]

# FILLER CELLS
# Plain fill only: the kit's decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# FINAL VIEWS
# The database and DEF are written before any extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 bondpad_70x70} \
  $build_dir/final.v

# TIMING WITH EXTRACTED PARASITICS
extract_corners final
set report $report_dir/final_timing.txt
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
foreach corner $corners {
  report_checks -corner $corner -path_delay min -group_path_count 10 -digits 3 >> $report
}
report_clock_latency -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_antennas -report_file $report_dir/antenna_final.txt

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / 1000.0 * [$core dy] / 1000.0}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_fill_* [$master getName]]} {
    incr fill
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set summary [open $report_dir/final.txt w]
foreach corner $corners {
  puts $summary [format "%s wns_ns %.3f tns_ns %.3f hold_ns %.3f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
puts $summary "cells $cells"
puts $summary "fill_cells $fill"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $summary
puts [exec cat $report_dir/final.txt]
