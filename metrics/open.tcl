source [file dirname [info script]]/../flow/config.tcl

# TYPICAL CORNER
set corner_libs(typical) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach macro $macros {
  lappend corner_libs(typical) [macro_view $macro lib _typ_1p20V_25C.lib]
}

set database $::env(METRICS_DB)
set out_dir $::env(METRICS_OUT)
file mkdir $out_dir
set_thread_count [expr {min([info exists ::env(THREADS)] ? $::env(THREADS) : 4, 4)}]

# LIBRARIES AND DATABASE
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $database
source [file dirname [info script]]/../flow/layers.tcl
set block [ord::get_db_block]

# A case script changes the database in this session only
set edit ""
if {[info exists ::env(METRICS_EDIT)] && $::env(METRICS_EDIT) ne ""} {
  set edit $::env(METRICS_EDIT)
  source $edit
}

proc source_line {} {
  set line "database $::database, commit $::env(METRICS_COMMIT)"
  if {$::edit ne ""} {
    append line ", edited by $::edit"
  }
  return $line
}

# PARASITICS
# A routed database is read with the SPEFs that metrics/extract.tcl wrote from
# it, one for each corner, a placed one with the placement estimate.
proc load_parasitics {} {
  if {[file exists $::env(METRICS_RUN)/parasitics_slow.spef]} {
    foreach corner $::corners {
      read_spef -corner $corner $::env(METRICS_RUN)/parasitics_$corner.spef
    }
    return "extracted parasitics (OpenRCX, nominal rules, capacitance by corner)"
  }
  estimate_parasitics -placement
  return "placement parasitics estimate"
}

proc has_clock_tree {} {
  return [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
}
