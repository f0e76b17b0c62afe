yosys -import
source [file dirname [info script]]/config.tcl

# LIBRARIES
# Pads, SRAMs and cells are black boxes, and the slow corner steers the mapping.
foreach lib $corner_libs(slow) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set cell_lib [lindex $corner_libs(slow) 0]

# RTL
read_slang -D SYNTHESIS --top $design --compat=vcs --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Every pad stays, used or not, since the ring and the scan ports need them
setattr -set keep 1 $design/t:sg13g2_IOPad*

# GENERIC SYNTHESIS
# Adders map to Kogge-Stone prefix trees. With ripple carries the equalizer's
# squarer and the interpolators' step arithmetic missed the core period.
synth -flatten -top $design -run :fine
opt_clean -purge
synth -top $design -run fine:check -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# FLOPS AND LATCHES
# Pads would make fine buffers to ABC, and the clock-gate and probe cells are
# instantiated by hand only.
set dont_use {}
foreach cell {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2} {
  lappend dont_use -dont_use $cell
}
techmap -map $platform_dir/cells_latch.v
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# LOGIC MAPPING
# Delay-oriented mapping, sized against the core clock period. The buffers that
# ABC adds are removed again at the floorplan.
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
abc -script $abc_script -liberty $cell_lib {*}$dont_use -constr $constraints -D 9943

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# REPORTS
set stat_args {}
foreach lib $corner_libs(slow) {
  lappend stat_args -liberty $lib
}
tee -q -o $report_dir/synth_all.txt stat {*}$stat_args
tee -q -o $report_dir/synth_logic.txt stat {*}$stat_args \
  t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d t:sg13g2_IOPad* %d
exec cat $report_dir/synth_logic.txt $report_dir/synth_all.txt > $build_dir/synth_stat.txt

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
