# A non-scan flop that is not a spare: the first spare flop renamed out of the
# spare cells, as a flop that scan insertion missed would be. The floorplan
# and scan check must reject it.
read_db $::env(CHECK_SOURCE)
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    $inst rename u_fe.unchained_flop
    set renamed 1
    break
  }
}
if {!$renamed} {
  puts "no spare flop to rename"
  exit 1
}
write_db $::env(CHECK_DB)
