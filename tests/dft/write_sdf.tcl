source [file dirname [info script]]/../../flow/config.tcl

# One corner a session, so that the delays come from that corner's Liberty
# and parasitics alone
set corner $::env(DFT_CORNER)
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $::env(DFT_DB)
read_spef $::env(DFT_SPEF)

# Input slews and output loads of the board
read_sdc [file dirname [info script]]/../../constraints/at_speed.sdc

write_sdf -divider . -include_typ -no_timestamp $::env(DFT_SDF)
puts "DFT SDF $corner from $::env(DFT_SPEF): [llength [get_cells *]] instances"
