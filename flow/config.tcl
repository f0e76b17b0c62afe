# KIT VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

# The kit's own SRAM views come first. The flow platform's 1024x64 Liberty
# gives A_DOUT a max_capacitance of 6.4e-14 pF, which stops repair_design. The
# kit's copy has 0.064 pF and is otherwise the same.
proc macro_view {name folder suffix} {
  foreach root [list $::sram_dir $::platform_dir] {
    set path $root/$folder/$name$suffix
    if {[file exists $path]} {
      return $path
    }
  }
  error "no $folder view of $name"
}

# LIBERTY BY CORNER
set corner_libs(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set corner_libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach macro $macros {
  lappend corner_libs(slow) [macro_view $macro lib _slow_1p08V_125C.lib]
  lappend corner_libs(fast) [macro_view $macro lib _fast_1p32V_m55C.lib]
}

# LEF
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
foreach macro $macros {
  lappend cell_lefs [macro_view $macro lef .lef]
}

# DESIGN
set design crake_mer
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
