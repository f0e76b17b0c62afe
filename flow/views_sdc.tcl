source [file dirname [info script]]/views_open.tcl

set mode $::env(VIEWS_MODE)
read_sdc $::env(VIEWS_CONSTRAINTS)/$mode.sdc
write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
