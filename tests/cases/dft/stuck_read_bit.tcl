# Read data bit 7 of u_acc.u_err[1] (macro 9) stuck at 0: the macro pin is
# cut from its net and a tie cell holds the net low.
set macro [$block findInst {u_acc.u_err\[1\].u_sram.u_macro}]
set pin [$macro findITerm {A_DOUT[7]}]
set net [$pin getNet]
$pin disconnect
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] dft_case_stuck_tie]
[$tie findITerm L_LO] connect $net
puts "DFT case: [$macro getName] A_DOUT\[7\] stuck at 0"
