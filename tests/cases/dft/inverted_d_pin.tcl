# The 100th flop of chain 7 gets an inverter in front of its D pin, so that it
# captures the complement of its function while its scan path stays intact.
set members [lindex $chains 7 6]
set flops [lmap member $members {expr {[lindex $member 0] eq "flop" ? [lindex $member 1] : [continue]}}]
set flop [$block findInst [lindex $flops 99]]
set pin [$flop findITerm D]
set net [$pin getNet]
$pin disconnect

set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] dft_case_inverter]
[$inverter findITerm A] connect $net
set inverted [odb::dbNet_create $block dft_case_inverted]
[$inverter findITerm Y] connect $inverted
$pin connect $inverted
puts "DFT case: [lindex $flops 99] captures the complement of its D input"
