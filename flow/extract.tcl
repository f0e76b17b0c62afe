# PARASITICS BY CORNER
# The kit's extraction rules are nominal. The slow corner takes capacitance
# 12% above them and the fast corner 12% below, the spread of the kit's other
# rule sets and the spread that sign-off applies. The extractor annotates one
# corner only, so each corner's values reach it through a SPEF of its own.
proc extract_corners {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $::build_dir/${name}_slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef $::build_dir/${name}_fast.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/${name}_${corner}.spef
  }
}
