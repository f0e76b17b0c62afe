source [file dirname [info script]]/config.tcl
set_thread_count $threads

# LIBRARIES AND DATABASE
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/$checkpoint
source [file dirname [info script]]/layers.tcl
