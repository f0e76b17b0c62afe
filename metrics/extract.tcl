read_db $::env(METRICS_DB)
set out $::env(METRICS_RUN)
file mkdir $out
foreach corner {slow typical fast} {
  file delete -force $out/parasitics_$corner.spef
}

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$routed} {
  # The kit's rules are nominal; the slow corner takes 12% more capacitance
  # and the fast corner 12% less, as the flow's own extraction does.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $out/parasitics_typical.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $out/parasitics_slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef $out/parasitics_fast.spef
  set note "extracted from the routed wires, capacitance 1.12, 1.0 and 0.88 of nominal at slow, typical and fast"
} else {
  set note "no routed wires, placement estimate"
}
set file [open $out/parasitics.txt w]
puts $file "$::env(METRICS_DB): $note"
close $file
puts "PARASITICS $::env(METRICS_DB): $note"
