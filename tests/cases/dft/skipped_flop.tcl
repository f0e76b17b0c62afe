# Chain 5 loses one flop: the SCD of its 200th flop is moved onto the net
# that feeds the 199th, so the chain is one flop shorter than traced.
set members [lindex $chains 5 6]
set flops [lmap member $members {expr {[lindex $member 0] eq "flop" ? [lindex $member 1] : [continue]}}]
set skipped [$block findInst [lindex $flops 198]]
set moved [[$block findInst [lindex $flops 199]] findITerm SCD]
$moved disconnect
$moved connect [[$skipped findITerm SCD] getNet]
puts "DFT case: [lindex $flops 199] takes the scan input of [lindex $flops 198]"
