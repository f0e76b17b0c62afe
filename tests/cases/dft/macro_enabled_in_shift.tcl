# A_MEN of u_eq.u_level is cut from its gate and tied high, so the macro stays
# enabled while the chains shift.
set macro [$block findInst {u_eq.u_level.u_macro}]
set pin [$macro findITerm A_MEN]
$pin disconnect
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] dft_case_enable_tie]
set high [odb::dbNet_create $block dft_case_enable_high]
[$tie findITerm L_HI] connect $high
$pin connect $high
puts "DFT case: [$macro getName] A_MEN tied high"
