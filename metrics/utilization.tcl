read_db $::env(METRICS_DB)
set block [ord::get_db_block]
set edit ""
if {[info exists ::env(METRICS_EDIT)] && $::env(METRICS_EDIT) ne ""} {
  set edit $::env(METRICS_EDIT)
  source $edit
}
set target 52.0
set band 2.0

# CORE
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set width [expr {double([$core dx]) / $units}]
set height [expr {double([$core dy]) / $units}]

# CELL AND MACRO AREA
# Filler and decap cells (class CORE SPACER) are left out.
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
set added_area 0.0
set added_cells 0
set added [expr {[info exists ::env(METRICS_ADDED)] ? $::env(METRICS_ADDED) : ""}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {$added ne "" && [regexp $added [$inst getName]]} {
      set added_area [expr {$added_area + $area}]
      incr added_cells
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
set margin [expr {$utilization - $target}]

# REPORT
set source "database $::env(METRICS_DB), commit $::env(METRICS_COMMIT)"
if {$edit ne ""} {
  append source ", edited by $edit"
}
set failures 0
set lines [list "utilization, $source"]
lappend lines [format "core %.2f x %.2f um, %.3f mm2" $width $height [expr {$width * $height / 1e6}]]
lappend lines [format "standard cells %.3f mm2, macros %.3f mm2, fill and decap %.3f mm2 (not counted)" \
  [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$fill_area / 1e6}]]
# An ECO's cells, named by METRICS_ADDED, are also counted apart
if {$added ne ""} {
  lappend lines [format "added by the ECO: %d cells, %.3f mm2; utilization without them %.1f%%" $added_cells \
    [expr {$added_area / 1e6}] [expr {100.0 * ($cell_area - $added_area + $macro_area) / ($width * $height)}]]
}
if {[$core dx] != [$core dy]} {
  lappend lines [format "FAIL the core is not square: %.2f um wider than high" [expr {$width - $height}]]
  incr failures
}
if {abs($margin) > $band} {
  lappend lines [format "FAIL utilization %.1f%% is more than %.0f points from %.0f%%" $utilization $band $target]
  incr failures
}
set verdict [expr {$failures ? "FAIL" : "PASS"}]
lappend lines [format "UTILIZATION %s: %.1f%% (%+.1f points from %.0f%%, band %.0f), core %s" $verdict \
  $utilization $margin $target $band [expr {[$core dx] == [$core dy] ? "square" : "not square"}]]
file mkdir $::env(METRICS_OUT)
set report [open $::env(METRICS_OUT)/utilization.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
exit [expr {$failures ? 1 : 0}]
