set checkpoint 4_1_global.odb
source [file dirname [info script]]/open.tcl
read_sdc $::env(FLOW_SDC)
set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]

# DETAILED PLACEMENT
detailed_placement
check_placement

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AT THE SLOW CORNER
# Mission mode with ideal clocks, 5% on-chip variation either way. Repair ran on
# the mode-free constraints, so that the scan enable, held by case analysis in
# mission mode, was buffered too.
read_sdc $::env(SDC)
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement
set report $report_dir/place_timing.txt
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -corner slow -path_delay max -format end -group_path_count 200 >> $report

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / 1000.0 * [$core dy] / 1000.0}]
set cell_area 0.0
set macro_area 0.0
array set count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    regexp {^sg13g2_([a-z]+)} [$master getName] -> kind
    if {[$master isSequential]} {
      set kind sequential
    } elseif {$kind ni {buf inv tiehi tielo dllrq}} {
      set kind logic
    }
    incr count($kind)
  }
}
set summary [open $report_dir/place.txt w]
puts $summary [format "wns_ns %.3f" $wns]
puts $summary [format "tns_ns %.3f" $tns]
puts $summary [format "core_um2 %.0f" $core_area]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
foreach kind [lsort [array names count]] {
  puts $summary "cells_$kind $count($kind)"
}
close $summary
puts [exec cat $report_dir/place.txt]

write_db $build_dir/4_place.odb
