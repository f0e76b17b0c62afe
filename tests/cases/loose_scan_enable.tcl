# One scan flop's SCE pin moved off the scan enable onto a constant. The flow
# checks must reject it, since the functional modes cut its SCD timing.
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SCE]
    $pin disconnect
    $pin connect [[[$block findInst [lindex [lsort [lmap tie [$block getInsts] {expr {[string match sg13g2_tielo* [[$tie getMaster] getName]] ? [$tie getName] : [continue]}}]] 0]] findITerm L_LO] getNet]
    break
  }
}
write_db $::env(CHECK_DB)
