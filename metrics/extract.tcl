read_db $::env(METRICS_DB)
set out $::env(METRICS_RUN)
file mkdir $out
file delete -force $out/parasitics.spef

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $out/parasitics.spef
  set note "extracted from the routed wires"
} else {
  set note "no routed wires, placement estimate"
}
set file [open $out/parasitics.txt w]
puts $file "$::env(METRICS_DB): $note"
close $file
puts "PARASITICS $::env(METRICS_DB): $note"
