# The sticky fail flop of the u_ti.u_pilot[1] collar (macro 5) has its D pin
# tied low, so that collar never reports a mismatch.
set flops [lmap inst [$block getInsts] {
  expr {[string match {u_ti.u_pilot\\\[1\\\].u_sram.bist_fail*} [$inst getName]] ? $inst : [continue]}
}]
if {[llength $flops] != 1} {
  error "[llength $flops] collar fail flops found for u_ti.u_pilot\[1\]"
}
set flop [lindex $flops 0]
set pin [$flop findITerm D]
$pin disconnect
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] dft_case_blind_tie]
set low [odb::dbNet_create $block dft_case_blind_low]
[$tie findITerm L_LO] connect $low
$pin connect $low
puts "DFT case: [$flop getName] D tied low"
