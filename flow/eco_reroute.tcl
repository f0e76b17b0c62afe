# ROUTING AGAIN FROM THE GLOBAL ROUTES
# An ECO round reroutes only the nets it changed, with every other wire fixed.
# Where those nets crowd a few tracks (in run r10, over u_acc.u_chan[0], which
# placement had put part of the front-end tracker's logic on both sides of),
# its detailed route stalled at hundreds of markers, 10 to 17 minutes an
# iteration, while the first detailed route of the same nets had converged.
# A round that ends with markers is therefore routed again here, in a fresh
# session: every signal wire is removed, the global routes are kept, and the
# router starts over as in the routing stage. A round without markers passes
# through untouched.
source [file dirname [info script]]/config.tcl
set_thread_count $threads
set stage_db $build_dir/$::env(ECO_OUT)
set markers $report_dir/$::env(ECO_MARKERS)
set count 0
if {[file exists $markers]} {
  set file [open $markers]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
}
puts "REROUTE $::env(ECO_OUT): $count markers in $::env(ECO_MARKERS)"
if {$count == 0} {
  exit 0
}
foreach lib $corner_libs(slow) {
  read_liberty $lib
}
read_db $stage_db
source [file dirname [info script]]/layers.tcl
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "REROUTE $removed signal wires removed"
detailed_route -output_drc $markers -droute_end_iter 64 -verbose 1
write_db $stage_db
