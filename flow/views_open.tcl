source [file dirname [info script]]/config.tcl
set_thread_count $threads

# ONE CORNER
# Every view session loads the libraries of one corner only. With several
# corners loaded, write_timing_model gives the fast view the slow delays.
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "slow"}]
set corner_libs(typical) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach macro $macros {
  lappend corner_libs(typical) [macro_view $macro lib _typ_1p20V_25C.lib]
}
define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty -corner $corner $lib
}

# DATABASE
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# The script that wrote a committed view goes on its first line
proc mark_generated {path line} {
  set file [open $path]
  set text [read $file]
  close $file
  set file [open $path w]
  puts $file $line
  puts -nonewline $file $text
  close $file
}
