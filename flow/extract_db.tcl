set checkpoint $::env(EXTRACT_CHECKPOINT)
source [file dirname [info script]]/corners.tcl
extract_corners $::env(EXTRACT_NAME)
