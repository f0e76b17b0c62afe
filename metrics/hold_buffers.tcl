read_db $::env(METRICS_DB)
set block [ord::get_db_block]
set edit ""
if {[info exists ::env(METRICS_EDIT)] && $::env(METRICS_EDIT) ne ""} {
  set edit $::env(METRICS_EDIT)
  source $edit
}
set limit 10.0

# CELL AREAS
# Hold repair names its buffers hold<N>. Filler and decap cells (class CORE
# SPACER) are not counted as standard cells.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
array set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    incr hold_masters([$master getName])
  }
}
set share [expr {100.0 * $hold_area / $cell_area}]

# REPORT
set source "database $::env(METRICS_DB), commit $::env(METRICS_COMMIT)"
if {$edit ne ""} {
  append source ", edited by $edit"
}
set lines [list "hold buffers, $source"]
lappend lines [format "standard cells %.0f um2, hold buffers %d of %.0f um2" $cell_area $hold_count $hold_area]
foreach master [lsort [array names hold_masters]] {
  lappend lines [format "  %-22s %6d" $master $hold_masters($master)]
}
set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
lappend lines [format "HOLD BUFFERS %s: %.2f%% of standard-cell area, limit under %.0f%%" $verdict $share $limit]
file mkdir $::env(METRICS_OUT)
set report [open $::env(METRICS_OUT)/hold_buffers.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
exit [expr {$verdict eq "PASS" ? 0 : 1}]
