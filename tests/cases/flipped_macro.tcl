# One north-strip macro mirrored in place, its pins facing the core edge
# instead of the interpolator channel. The floorplan check must reject it.
read_db $::env(CHECK_SOURCE)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_ti.u_cell*1*.u_sram.u_macro} [$inst getName]]} {
    set before [$inst getBBox]
    set x [$before xMin]
    set y [$before yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    set after [$inst getBBox]
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + $x - [$after xMin]}] [expr {$origin_y + $y - [$after yMin]}]
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(CHECK_DB)
