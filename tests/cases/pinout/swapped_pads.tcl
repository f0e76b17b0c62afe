# The scan_en pad and the northernmost VDD pad change places, as if the ring
# had been built from a wrong pad list. The pinout must refuse the database.
set block [ord::get_db_block]
set signal ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set signal [$iterm getInst]
  }
}
set supply ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_IOPadVdd" &&
      ($supply eq "" || [[$inst getBBox] yMin] > [[$supply getBBox] yMin])} {
    set supply $inst
  }
}

set signal_place [list [$signal getOrient] {*}[$signal getLocation]]
set supply_place [list [$supply getOrient] {*}[$supply getLocation]]
foreach {inst place} [list $signal $supply_place $supply $signal_place] {
  lassign $place orient x y
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
