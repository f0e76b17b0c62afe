set checkpoint 1_floorplan.odb
source [file dirname [info script]]/open.tcl

# SCAN FLOPS
# Every flop becomes its scan twin here, ahead of the power grid, because
# scan_replace fails on a database that already has one. The scan pins stay
# open until the chains are stitched after global placement.
scan_replace

set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "SCAN $scan_flops scan flops"

write_db $build_dir/2_scan.odb
