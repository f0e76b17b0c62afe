# Hold repair run away: 8,000 more delay cells under the repair's own names,
# left unconnected beside the core origin. The hold-buffer share must fail.
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set origin [[ord::get_db_block] getCoreArea]
for {set k 0} {$k < 8000} {incr k} {
  set inst [odb::dbInst_create [ord::get_db_block] $master hold[expr {900000 + $k}]]
  $inst setLocation [$origin xMin] [$origin yMin]
  $inst setPlacementStatus PLACED
}
