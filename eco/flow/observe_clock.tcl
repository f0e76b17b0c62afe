# OBSERVATION CLOCK BUFFERS
# Each observation clock gate (sg13g2_slgcp_1) sits on its tree leaf, and the
# restitch moved its four or six flops along their chain links, up to 280 um
# from it. The gate's single drive then gives the flops' clock pins up to
# 582 ps of slew in scan shift and capture (typical corner), against the
# specification's 150 ps. A buffer beside each observation flop's clock pin
# now takes the long wire, so each clock pin is driven over a few microns.
# Hold in scan shift is repaired by the next round (release 1.0's timing
# round on the shift constraints), since the flops' clock comes later.
set checkpoint $::env(ECO_IN)
source flow/eco_common.tcl

begin_round
set added 0
foreach gate [$block getInsts] {
  if {![string match *u_observe_gate.u_cell [$gate getName]]} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    # The gate itself, and the antenna diodes of the long net, stay on it
    if {[$iterm getInst] eq $gate || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match *observe* [[$iterm getInst] getName]]} {
      error "[$gate getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not an observation flop's clock"
    }
    lassign [pin_center $iterm] x y
    set buffer [new_inst sg13g2_buf_2 observe_clock $x $y]
    set out [new_net observe_clock]
    $iterm disconnect
    $iterm connect $out
    [$buffer findITerm X] connect $out
    [$buffer findITerm A] connect $net
    incr added
  }
}
puts "ECO observation clock buffers added: $added"
if {$added != 72} {
  error "expected 72 observation flops behind the gates, found $added"
}
end_round [file rootname $::env(ECO_OUT)]
write_db $build_dir/$::env(ECO_OUT)
