# THREE-CORNER SESSION
# Sign-off times hold and setup at slow, typical and fast. The stages up to
# routing repair at slow and fast (open.tcl); the ECO and finishing stages load
# the typical corner as well, so that their repair and reports see every corner
# that sign-off checks.
source [file dirname [info script]]/config.tcl
set_thread_count $threads

set corner_libs(typical) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach macro $macros {
  lappend corner_libs(typical) [macro_view $macro lib _typ_1p20V_25C.lib]
}
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/$checkpoint
source [file dirname [info script]]/layers.tcl

# PARASITICS BY CORNER
# The kit's extraction rules are nominal and give the typical corner. Slow
# takes capacitance 12% above them and fast 12% below, the spread that
# sign-off applies. The extractor annotates one corner only, so each corner's
# values reach the timer through a SPEF of its own.
proc extract_corners {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/${name}_typical.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $::build_dir/${name}_slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef $::build_dir/${name}_fast.spef
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/${name}_${corner}.spef
  }
}

# Worst setup and hold slack and total negative setup slack per corner
proc report_corners {stage} {
  set summary [open $::report_dir/$stage.txt w]
  foreach corner $::corners {
    puts $summary [format "%s wns_ns %.3f tns_ns %.3f hold_ns %.3f" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
  close $summary
  puts [exec cat $::report_dir/$stage.txt]
}
